#include <algorithm>
#include <cmath>
#include <cstdio>

#include "bench.h"
#include "check.h"

using namespace refmodel;
using namespace bench;

namespace {

const int64_t tick_length = tick_cycles;

Bytes ce_capsule(unsigned port, uint32_t qpn, uint32_t psn, uint32_t nsid = 1) {
    RequestSpec spec = request(port, qpn, psn, op_send_only);
    spec.payload = make_capsule(nsid, 64, uint8_t(psn));
    set_ecn_ce(spec);
    return build_request(spec);
}

// Tables loaded, ECN handling on with the default interval, and QP A
// written in cycle 0, so its word holds time 107 and it is due at once
struct Fixture {
    Responder model;
    unsigned location = 0;

    Fixture() {
        load_tables(model);
        model.set_ecn_enable(true);
        location = unsigned(model.find_qp(qp_a));
    }

    CnpWord word() const { return cnp_unpack(model.cnp_word(location)); }
};

CnpParams cnp_for_qp_a(unsigned port) {
    CnpParams params;
    params.local_qpn = qp_a;
    params.remote_qpn = qp_a_remote;
    params.pkey = 0xFFFF;
    params.dscp = ecn_dscp_default;
    params.dst_mac = host_mac;
    params.dst_ip = host_ip;
    params.src_mac = port_mac(port);
    params.src_ip = port_ip(port);
    return params;
}

uint32_t le32_at(const Bytes &bytes, size_t at) {
    return uint32_t(bytes[at]) | (uint32_t(bytes[at + 1]) << 8) | (uint32_t(bytes[at + 2]) << 16) |
           (uint32_t(bytes[at + 3]) << 24);
}

}  // namespace

// Bytes against the hand-worked case, and an iCRC that neither the DSCP nor
// the BECN bit changes
TEST(cnp_frame_hand_worked) {
    Bytes expected = test::load_hex("cases/refmodel/cnp_frame.txt");
    Bytes masked = test::load_hex("cases/refmodel/cnp_icrc_input.txt");
    Bytes frame = build_cnp(cnp_for_qp_a(2));
    CHECK_EQ(frame.size(), cnp_frame_bytes + 4);
    CHECK_EQ(hex(frame), hex(expected));
    CHECK_EQ(masked.size(), size_t(8 + 56));
    if (frame.size() == 78) CHECK_EQ(crc32(masked), le32_at(frame, 70));

    ParsedFrame parsed = parse_frame(frame);
    CHECK(parsed.fcs_ok);
    CHECK(parsed.icrc_ok);
    CHECK(parsed.ip_checksum_ok);
    CHECK_EQ(parsed.opcode, op_cnp);
    CHECK_EQ(parsed.tos, 0xC0);
    CHECK_EQ(parsed.dest_qp, qp_a_remote);
    CHECK_EQ(parsed.psn, 0u);

    CnpParams other = cnp_for_qp_a(2);
    other.dscp = 0x2E;
    Bytes recoloured = build_cnp(other);
    CHECK_EQ(le32_at(recoloured, 70), le32_at(frame, 70));
    CHECK(recoloured[15] == 0xB8);
    Bytes no_becn = frame;
    no_becn[46] = 0x00;
    uint32_t icrc = 0;
    CHECK(icrc_value(no_becn, 14, icrc));
    CHECK_EQ(icrc, le32_at(frame, 70));
}

TEST(cnp_word_layout) {
    CnpWord word;
    word.time = 0x55;
    word.pending = true;
    word.port = 5;
    uint16_t bits = cnp_pack(word);
    CHECK_EQ(bits, 0xDD5u);
    CHECK(cnp_parity_ok(bits));
    CHECK_EQ(cnp_pack(CnpWord()), 0u);
    word.time = 1;
    word.pending = false;
    word.port = 0;
    CHECK_EQ(cnp_pack(word), 0x801u);
    for (unsigned bit = 0; bit < 12; bit++) CHECK(!cnp_parity_ok(uint16_t(bits ^ (1u << bit))));

    CnpWord unpacked = cnp_unpack(0xDD5);
    CHECK_EQ(unpacked.time, 0x55u);
    CHECK(unpacked.pending);
    CHECK_EQ(unpacked.port, 5u);

    // The port means nothing once the word is not pending
    CnpWord idle;
    idle.time = 9;
    CnpWord idle_port = idle;
    idle_port.port = 6;
    CHECK(cnp_same_meaning(cnp_pack(idle), cnp_pack(idle_port)));
    CHECK(!cnp_same_meaning(cnp_pack(idle), uint16_t(cnp_pack(idle) ^ 0x800)));
}

TEST(cnp_tick) {
    CHECK_EQ(tick_of_cycle(0), 0u);
    CHECK_EQ(tick_of_cycle(255), 0u);
    CHECK_EQ(tick_of_cycle(256), 1u);
    CHECK_EQ(tick_of_cycle(32767), 127u);
    CHECK_EQ(tick_of_cycle(32768), 0u);
    CHECK_EQ(cnp_age(2, 120), 10u);
    CHECK_EQ(cnp_age(120, 2), 118u);
}

TEST(cnp_interval_register) {
    Responder model;
    CHECK(!model.ecn_enable());
    CHECK_EQ(model.ecn_interval(), 18u);
    CHECK_EQ(model.ecn_dscp(), 0x30u);
    CHECK_EQ(model.set_ecn_interval(124), 124u);
    CHECK_EQ(model.set_ecn_interval(125), 124u);
    CHECK_EQ(model.set_ecn_interval(127), 124u);
    CHECK_EQ(model.set_ecn_interval(0), 0u);
    model.set_ecn_dscp(0x7F);
    CHECK_EQ(model.ecn_dscp(), 0x3Fu);
}

// Due once interval + 3 ticks have passed since the word's time, then
// pending for the claiming port until that port's ACK read
TEST(cnp_due_claim_and_read) {
    Fixture f;
    CHECK_EQ(f.word().time, 107u);
    CHECK(!f.word().pending);

    Outcome first = f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    CHECK_EQ(first.verdict, int(verdict_accept));
    CHECK(first.cnp);
    CHECK_EQ(first.owed_location, int(f.location));
    CHECK(f.word().pending);
    CHECK_EQ(f.word().port, 0u);
    CHECK_EQ(f.word().time, 107u);
    CHECK(cnp_parity_ok(f.model.cnp_word(f.location)));

    // Pending, so no other port and no later request claims
    Outcome other = f.model.receive(3, ce_capsule(3, qp_a, 0x101), false, 100 * tick_length);
    CHECK(!other.cnp);
    CHECK_EQ(f.word().port, 0u);

    // A read from another port leaves the word alone
    AckResult elsewhere = f.model.serve(3, f.location, 2 * tick_length);
    CHECK(!elsewhere.cnp);
    CHECK_EQ(elsewhere.kind, int(kind_ack));
    CHECK(f.word().pending);

    AckResult read = f.model.serve(0, f.location, 5 * tick_length + 17);
    CHECK(read.cnp);
    CHECK_EQ(read.kind, int(kind_ack));
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().time, 5u);
    CHECK_EQ(f.model.cnp_frames(0).size(), size_t(1));

    // Next due 21 ticks after the read, not 20
    int64_t read_tick = 5 * tick_length;
    CHECK(!f.model.receive(1, ce_capsule(1, qp_a, 0x102), false, read_tick + 21 * tick_length - 1).cnp);
    CHECK(f.model.receive(1, ce_capsule(1, qp_a, 0x103), false, read_tick + 21 * tick_length).cnp);
    CHECK_EQ(f.word().port, 1u);
}

TEST(cnp_interval_change) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.serve(0, f.location, 10 * tick_length);

    f.model.set_ecn_interval(0);
    CHECK(!f.model.receive(0, ce_capsule(0, qp_a, 0x101), false, 12 * tick_length + 255).cnp);
    CHECK(f.model.receive(0, ce_capsule(0, qp_a, 0x102), false, 13 * tick_length).cnp);
    f.model.serve(0, f.location, 13 * tick_length);

    // Largest interval: due at an age of 127, the last one before the wrap
    f.model.set_ecn_interval(200);
    CHECK(!f.model.receive(0, ce_capsule(0, qp_a, 0x103), false, (13 + 126) * tick_length).cnp);
    CHECK(f.model.receive(0, ce_capsule(0, qp_a, 0x104), false, (13 + 127) * tick_length).cnp);
}

// A stamp older than one wrap reads as recent
TEST(cnp_stamp_wraps) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.serve(0, f.location, 4 * tick_length);
    int64_t later = (4 + 128 + 5) * tick_length;
    CHECK(!f.model.receive(0, ce_capsule(0, qp_a, 0x101), false, later).cnp);
    CHECK(f.model.receive(0, ce_capsule(0, qp_a, 0x102), false, later + 16 * tick_length).cnp);
}

// A drop before the context decision owes no CNP, every verdict after it can
TEST(cnp_which_verdicts) {
    Fixture f;
    f.model.insert_qp(qp_entry(0x000777, 0, 2), 0);
    uint32_t psn = 0x100;

    RequestSpec fcs = request(0, qp_a, psn, op_send_only);
    fcs.payload = make_capsule(1, 64, 1);
    set_ecn_ce(fcs);
    fcs.corrupt_fcs = true;
    CHECK(!f.model.receive(0, build_request(fcs), false, 0).cnp);
    RequestSpec icrc = fcs;
    icrc.corrupt_fcs = false;
    icrc.corrupt_icrc = true;
    CHECK(!f.model.receive(0, build_request(icrc), false, 0).cnp);
    CHECK(!f.model.receive(0, ce_capsule(0, 0x0ABCDE, 0), false, 0).cnp);
    RequestSpec pkey = icrc;
    pkey.corrupt_icrc = false;
    pkey.pkey = 0x8001;
    Outcome wrong_key = f.model.receive(0, build_request(pkey), false, 0);
    CHECK_EQ(wrong_key.reason, int(reason_pkey));
    CHECK(!wrong_key.cnp);
    CHECK(!f.word().pending);

    // Uncorrectable entry
    Responder damaged = f.model;
    damaged.flip_ram_bit(f.location, 72 + 3);
    damaged.flip_ram_bit(f.location, 72 + 9);
    Outcome ecc = damaged.receive(0, ce_capsule(0, qp_a, psn), false, 0);
    CHECK_EQ(ecc.reason, int(reason_ecc));
    CHECK(!ecc.cnp);

    // Each verdict after the decision claims on a fresh copy
    struct Case {
        const char *name;
        Bytes frame;
        bool no_unit;
        int verdict;
    } cases[] = {
        {"accept", ce_capsule(0, qp_a, psn), false, verdict_accept},
        {"refused", ce_capsule(0, qp_a, psn, 3), false, verdict_accept_refused},
        {"duplicate", ce_capsule(0, qp_a, psn - 1), false, verdict_duplicate},
        {"out of sequence", ce_capsule(0, qp_a, psn + 4), false, verdict_out_of_sequence},
        {"rnr", ce_capsule(0, qp_a, psn), true, verdict_rnr},
    };
    for (const Case &c : cases) {
        Responder copy = f.model;
        Outcome outcome = copy.receive(0, c.frame, c.no_unit, 0);
        if (!CHECK_EQ(outcome.verdict, c.verdict)) std::printf("  case %s\n", c.name);
        if (!CHECK(outcome.cnp)) std::printf("  case %s\n", c.name);
    }
    RequestSpec middle = request(0, qp_a, psn, op_write_middle);
    middle.payload.assign(64, 0);
    set_ecn_ce(middle);
    Responder copy = f.model;
    Outcome invalid = copy.receive(0, build_request(middle), false, 0);
    CHECK_EQ(invalid.verdict, int(verdict_invalid));
    CHECK(invalid.cnp);

    // The silent out-of-sequence packets of a NAK episode claim too
    copy = f.model;
    copy.receive(0, ce_capsule(0, qp_a, psn + 2), false, 0);
    copy.serve(0, f.location, tick_length);
    Outcome silent = copy.receive(0, ce_capsule(0, qp_a, psn + 3), false, 30 * tick_length);
    CHECK_EQ(silent.owed, int(kind_none));
    CHECK(silent.cnp);
    CHECK_EQ(silent.owed_location, int(f.location));
}

// 0x102 owes a NAK on port 0, then a CE-marked 0x103 arrives on port 0 and
// claims: the NAK stays owed, and one read sends the CNP and then the NAK.
// On port 1 a claim with nothing owed reads back kind none with a CNP.
TEST(cnp_claim_keeps_owed_row) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.serve(0, f.location, 0);
    f.model.mark_sent(0, qp_a);

    RequestSpec ahead = request(0, qp_a, 0x102, op_send_only);
    ahead.payload = make_capsule(1, 64, 2);
    Outcome nak = f.model.receive(0, build_request(ahead), false, tick_length);
    CHECK_EQ(nak.owed, int(kind_nak_sequence));
    Outcome marked = f.model.receive(0, ce_capsule(0, qp_a, 0x103), false, 21 * tick_length);
    CHECK(marked.cnp);
    CHECK_EQ(f.model.owed(0, qp_a), int(kind_nak_sequence));
    AckResult read = f.model.serve(0, f.location, 22 * tick_length);
    CHECK_EQ(read.kind, int(kind_nak_sequence));
    CHECK(read.cnp);

    Outcome other = f.model.receive(1, ce_capsule(1, qp_a, 0x0FF), false, 43 * tick_length);
    CHECK_EQ(other.verdict, int(verdict_duplicate));
    CHECK(other.cnp);
    Responder copy = f.model;
    CHECK_EQ(copy.owed(1, qp_a), int(kind_ack));

    Outcome silent = f.model.receive(2, ce_capsule(2, qp_a, 0x105), false, 43 * tick_length);
    CHECK(!silent.cnp);

    Fixture g;
    RequestSpec ahead_again = request(1, qp_a, 0x102, op_send_only);
    ahead_again.payload = make_capsule(1, 64, 2);
    g.model.receive(1, build_request(ahead_again), false, 0);
    g.model.serve(1, g.location, 0);
    Outcome quiet = g.model.receive(1, ce_capsule(1, qp_a, 0x103), false, 0);
    CHECK_EQ(quiet.owed, int(kind_none));
    CHECK(quiet.cnp);
    CHECK(g.model.owed_bit(1, g.location));
    AckResult only_cnp = g.model.serve(1, g.location, tick_length);
    CHECK_EQ(only_cnp.kind, int(kind_none));
    CHECK(only_cnp.cnp);
}

// Disabled: nothing is due, and a read clears and stamps a pending word but
// sends nothing
TEST(cnp_disable) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.set_ecn_enable(false);
    AckResult read = f.model.serve(0, f.location, 7 * tick_length);
    CHECK(!read.cnp);
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().time, 7u);
    CHECK(f.model.cnp_frames(0).empty());
    CHECK(!f.model.receive(0, ce_capsule(0, qp_a, 0x101), false, 100 * tick_length).cnp);
    CHECK(f.model.cnp_outstanding().empty());

    // Release-1.0 callers give no time and never enable ECN handling
    Responder plain;
    load_tables(plain);
    Outcome outcome = plain.receive(0, ce_capsule(0, qp_a, 0x100));
    CHECK(!outcome.cnp);
    CHECK_EQ(plain.counter(event_ce_marked(0)), 1u);
    CHECK(!plain.serve(0, outcome.owed_location >= 0 ? unsigned(outcome.owed_location) : 0).cnp);
}

// A read of a location whose entry is damaged clears the word without a CNP
TEST(cnp_read_of_damaged_entry) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.flip_ram_bit(f.location, 72 + 3);
    f.model.flip_ram_bit(f.location, 72 + 9);
    AckResult read = f.model.serve(0, f.location, 3 * tick_length);
    CHECK_EQ(read.kind, int(kind_qp_gone));
    CHECK(!read.cnp);
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().time, 3u);
}

// A write or an invalidate leaves a word that is due at once
TEST(cnp_write_and_invalidate) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    MgmtOp invalidate;
    invalidate.table = table_context;
    invalidate.code = code_invalidate;
    invalidate.index = f.location;
    f.model.management(invalidate, 40 * tick_length);
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().time, 19u);
    AckResult gone = f.model.serve(0, f.location, 41 * tick_length);
    CHECK_EQ(gone.kind, int(kind_qp_gone));
    CHECK(!gone.cnp);

    f.model.set_ecn_interval(30);
    f.model.write_context(f.location, qp_entry(qp_a, 0x100, queue_a), 50 * tick_length);
    CHECK_EQ(f.word().time, 17u);
    CHECK(f.model.receive(4, ce_capsule(4, qp_a, 0x100), false, 50 * tick_length).cnp);

    // A refused write leaves the word alone
    uint16_t before = f.model.cnp_word(f.location);
    CHECK_EQ(f.model.write_context(f.location, qp_entry(qp_a, 0, 1), 60 * tick_length).status,
             unsigned(status_refused));
    CHECK_EQ(f.model.cnp_word(f.location), before);
}

// A move carries the word and pushes the destination to the port it names.
// A read before the move clears the word it carries, a read after it finds
// the source empty and the word there untouched.
TEST(cnp_move) {
    Fixture f;
    f.model.receive(6, ce_capsule(6, qp_a, 0x100), false, 0);
    f.model.serve(6, f.location, 0);
    f.model.mark_sent(6, qp_a);
    f.model.receive(5, ce_capsule(5, qp_a, 0x0FF), false, 30 * tick_length);
    f.model.mark_sent(5, qp_a);
    CHECK(f.word().pending);
    uint16_t carried = f.model.cnp_word(f.location);

    unsigned to = bucket_location(1, hash1(qp_a), 1);
    MgmtOp move;
    move.table = table_context;
    move.code = code_move;
    move.index = f.location;
    move.index2 = to;
    Responder before_move = f.model;
    CHECK_EQ(f.model.management(move, 32 * tick_length).status, unsigned(status_done));
    CHECK_EQ(f.model.cnp_word(to), carried);
    CHECK(f.model.owed_bit(5, to));
    CHECK(!f.model.owed_bit(6, to));
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().time, 11u);

    AckResult source = f.model.serve(5, f.location, 33 * tick_length);
    CHECK_EQ(source.kind, int(kind_qp_gone));
    CHECK(!source.cnp);
    CHECK_EQ(f.word().time, 11u);
    AckResult destination = f.model.serve(5, to, 34 * tick_length);
    CHECK(destination.cnp);
    CHECK_EQ(cnp_unpack(f.model.cnp_word(to)).time, 34u);

    AckResult early = before_move.serve(5, f.location, 31 * tick_length);
    CHECK(early.cnp);
    CHECK_EQ(before_move.management(move, 32 * tick_length).status, unsigned(status_done));
    CnpWord moved = cnp_unpack(before_move.cnp_word(to));
    CHECK(!moved.pending);
    CHECK_EQ(moved.time, 31u);
}

// E2: port 0 owes QP A a CNP when its word is upset, and a CE-marked request
// on port 2 repairs it. Port 0's read then sends nothing, and port 2 is due
// one interval after the repair.
TEST(cnp_parity_repair) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    f.model.flip_cnp_bit(f.location, 2);
    CHECK(!cnp_parity_ok(f.model.cnp_word(f.location)));

    Outcome repaired = f.model.receive(2, ce_capsule(2, qp_a, 0x101), false, 9 * tick_length);
    CHECK(repaired.cnp_parity_error);
    CHECK(!repaired.cnp);
    CHECK_EQ(f.model.counter(event_cnp_parity), 1u);
    CHECK(std::find(repaired.events.begin(), repaired.events.end(), event_cnp_parity) !=
          repaired.events.end());
    CHECK(cnp_parity_ok(f.model.cnp_word(f.location)));
    CHECK(!f.word().pending);
    CHECK_EQ(f.word().port, 0u);
    CHECK_EQ(f.word().time, 9u);

    CHECK(!f.model.serve(0, f.location, 10 * tick_length).cnp);
    CHECK(!f.model.receive(2, ce_capsule(2, qp_a, 0x102), false, 29 * tick_length).cnp);
    CHECK(f.model.receive(2, ce_capsule(2, qp_a, 0x103), false, 30 * tick_length).cnp);

    // A request with bad status leaves the word alone, one dropped for its
    // P_Key repairs it
    f.model.set_cnp_word(f.location, 0x001);
    RequestSpec bad = request(1, qp_a, 0x104, op_send_only);
    bad.payload = make_capsule(1, 64, 4);
    set_ecn_ce(bad);
    bad.corrupt_icrc = true;
    Outcome dropped = f.model.receive(1, build_request(bad), false, 40 * tick_length);
    CHECK(!dropped.cnp_parity_error);
    CHECK_EQ(f.model.cnp_word(f.location), 0x001u);
    bad.corrupt_icrc = false;
    bad.pkey = 0x8001;
    Outcome wrong_key = f.model.receive(1, build_request(bad), false, 40 * tick_length);
    CHECK(wrong_key.cnp_parity_error);
    CHECK_EQ(f.model.counter(event_cnp_parity), 2u);

    // An ACK read, a management read and a masked write repair it too
    f.model.set_cnp_word(f.location, 0x001);
    AckResult read = f.model.serve(3, f.location, 41 * tick_length);
    CHECK(!read.cnp);
    CHECK_EQ(f.model.counter(event_cnp_parity), 3u);
    CHECK_EQ(f.word().time, 41u);

    MgmtOp op;
    op.table = table_context;
    op.code = code_read;
    op.index = f.location;
    f.model.set_cnp_word(f.location, 0x001);
    f.model.management(op, 42 * tick_length);
    CHECK_EQ(f.word().time, 42u);
    op.code = code_masked_write;
    f.model.set_cnp_word(f.location, 0x001);
    f.model.management(op, 43 * tick_length);
    CHECK_EQ(f.word().time, 43u);
    CHECK_EQ(f.model.counter(event_cnp_parity), 5u);

    // A move of a bad word carries the repaired one
    f.model.set_cnp_word(f.location, 0x081 | 0x800 | 0x100);
    f.model.flip_cnp_bit(f.location, 0);
    unsigned to = bucket_location(1, hash1(qp_a), 0);
    op.code = code_move;
    op.index2 = to;
    CHECK_EQ(f.model.management(op, 44 * tick_length).status, unsigned(status_done));
    CHECK_EQ(f.model.counter(event_cnp_parity), 6u);
    CnpWord moved = cnp_unpack(f.model.cnp_word(to));
    CHECK(!moved.pending);
    CHECK_EQ(moved.time, 44u);
    for (unsigned port = 0; port < 8; port++) CHECK(!f.model.owed_bit(port, to) || port == 2);
}

// The sweep stamps table word a with the tick of cycle a and the stash with
// tick 15, so no request is due before interval + 3 ticks after that
TEST(cnp_core_reset_sweep) {
    Responder model;
    CHECK_EQ(cnp_unpack(model.cnp_word(0)).time, 0u);
    CHECK_EQ(cnp_unpack(model.cnp_word(0x100)).time, 1u);
    CHECK_EQ(cnp_unpack(model.cnp_word(0xFFF)).time, 15u);
    CHECK_EQ(cnp_unpack(model.cnp_word(stash_location(0))).time, 15u);
    CHECK_EQ(model.cnp_word(0x345), cnp_pack(CnpWord{3, false, 0}));
    for (unsigned index = 0; index < 4096; index += 97) CHECK(cnp_parity_ok(model.cnp_word(index)));

    // A model rebuilt for a core reset, with QP A loaded before the sweep
    load_tables(model);
    model.set_ecn_enable(true);
    unsigned location = unsigned(model.find_qp(qp_a));
    model.sweep_cnp_words();
    unsigned stamp = tick_of_cycle(location);
    CHECK(!model.receive(0, ce_capsule(0, qp_a, 0x100), false, (stamp + 21) * tick_length - 1).cnp);
    CHECK(model.receive(0, ce_capsule(0, qp_a, 0x101), false, (stamp + 21) * tick_length).cnp);

    model.sweep_cnp_words(sweep_stamp_release);
    CHECK_EQ(model.cnp_word(0xFFF), 0u);
    CHECK(model.cnp_outstanding().empty());
}

// The QP-based ACK read of the engine bench does the same as serve()
TEST(cnp_ack_read_by_qpn) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    AckResult read = f.model.ack_read(0, qp_a, 6 * tick_length);
    CHECK_EQ(read.kind, int(kind_ack));
    CHECK(read.cnp);
    CHECK_EQ(f.word().time, 6u);
}

// The CNP alone for a bench that matches ACK frames by candidates
TEST(cnp_read_alone) {
    Fixture f;
    f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 0);
    CnpRead wrong_port = f.model.ack_read_cnp(1, f.location, tick_length);
    CHECK(!wrong_port.cleared);
    CHECK(!wrong_port.cnp);
    CnpRead read = f.model.ack_read_cnp(0, f.location, 2 * tick_length);
    CHECK(read.cleared);
    CHECK(read.cnp);
    CHECK(same_cnp(read.params, cnp_for_qp_a(0)));
    CHECK_EQ(f.model.owed(0, qp_a), int(kind_ack));
    CHECK(f.model.match_response(0, f.model.expected_response(0, qp_a)).matched);
}

// CE-marked good descriptors, CNPs sent and responses sent
TEST(cnp_statistics) {
    Fixture f;
    f.model.receive(3, ce_capsule(3, qp_a, 0x100), false, 0);
    RequestSpec fcs = request(3, qp_a, 0x101, op_send_only);
    fcs.payload = make_capsule(1, 64, 1);
    set_ecn_ce(fcs);
    fcs.corrupt_fcs = true;
    f.model.receive(3, build_request(fcs), false, 0);
    Descriptor desc;
    desc.qpn = qp_a;
    desc.psn = 0x101;
    desc.ecn_ce = true;
    f.model.decide(3, desc, 0);
    CHECK_EQ(f.model.counter(event_ce_marked(3)), 1u);

    f.model.serve(3, f.location, tick_length);
    ResponseMatch cnp = f.model.match_response(3, build_cnp(cnp_for_qp_a(3)));
    CHECK(cnp.matched);
    CHECK(cnp.cnp);
    CHECK_EQ(cnp.qpn, qp_a);
    CHECK_EQ(f.model.counter(event_cnp_sent(3)), 1u);
    CHECK_EQ(f.model.counter(event_response_sent(3)), 1u);
    CHECK(!f.model.match_response(3, build_cnp(cnp_for_qp_a(3))).matched);
    CHECK_EQ(f.model.counter(event_cnp_sent(3)), 1u);
    for (unsigned index = 145; index < statistics_count; index++) CHECK_EQ(f.model.counter(index), 0u);
}

// Owed until read, then expected until seen
TEST(cnp_outstanding) {
    Fixture f;
    f.model.receive(2, ce_capsule(2, qp_a, 0x100), false, 0);
    std::vector<CnpOutstanding> owed = f.model.cnp_outstanding();
    CHECK_EQ(owed.size(), size_t(1));
    if (owed.size() == 1) {
        CHECK_EQ(owed[0].location, f.location);
        CHECK_EQ(owed[0].port, 2u);
        CHECK_EQ(owed[0].qpn, qp_a);
        CHECK(!owed[0].read);
    }
    f.model.serve(2, f.location, tick_length);
    owed = f.model.cnp_outstanding();
    CHECK_EQ(owed.size(), size_t(1));
    if (owed.size() == 1) CHECK(owed[0].read);

    // A CNP with another DSCP is not the one the read owes
    CnpParams wrong = cnp_for_qp_a(2);
    wrong.dscp = 0;
    CHECK(!f.model.match_response(2, build_cnp(wrong)).matched);
    CHECK(f.model.match_response(2, build_cnp(cnp_for_qp_a(2))).matched);
    CHECK(f.model.cnp_outstanding().empty());
}

TEST(cnp_spacing_check) {
    CnpSpacing spacing;
    int64_t interval = interval_length(18, 1e6 / 93.75);
    CHECK_EQ(interval, int64_t(49152000));
    CHECK(spacing.departed(qp_a, 1000, interval));
    CHECK(spacing.departed(0x000777, 2000, interval));
    CHECK(spacing.departed(qp_a, 1000 + interval, interval));
    CHECK(!spacing.departed(qp_a, 1000 + 2 * interval - 1, interval));
    CHECK_EQ(spacing.errors().size(), size_t(1));
    CHECK_EQ(spacing.closest(), interval - 1);
    spacing.forget(qp_a);
    CHECK(spacing.departed(qp_a, 1000 + 2 * interval + 5, interval));
    CHECK_EQ(spacing.departures(), 5u);
}

// Edits refused before the location is read leave even a bad word alone
TEST(cnp_refused_edits) {
    Fixture f;
    f.model.set_cnp_word(f.location, 0x001);
    MgmtOp masked;
    masked.table = table_context;
    masked.code = code_masked_write;
    masked.index = f.location;
    masked.mask.low = 1;
    CHECK_EQ(f.model.management(masked, tick_length).status, unsigned(status_refused));
    masked.mask.low = uint64_t(1) << 24;
    CHECK_EQ(f.model.management(masked, tick_length).status, unsigned(status_refused));
    CHECK(f.model.entry_at(f.location).valid);

    MgmtOp move;
    move.table = table_context;
    move.code = code_move;
    move.index = f.location;
    move.index2 = f.location;
    CHECK_EQ(f.model.management(move, tick_length).status, unsigned(status_refused));
    move.index2 = stash_flag | 0x10;
    CHECK_EQ(f.model.management(move, tick_length).status, unsigned(status_refused));
    CHECK_EQ(f.model.cnp_word(f.location), 0x001u);
    CHECK_EQ(f.model.counter(event_cnp_parity), 0u);

    // A masked write of the other fields is done and repairs the word
    masked.mask.low = uint64_t(1) << 25;
    CHECK_EQ(f.model.management(masked, 2 * tick_length).status, unsigned(status_done));
    CHECK_EQ(f.word().time, 2u);
    CHECK_EQ(f.model.counter(event_cnp_parity), 1u);
}

// E7: CE-marked duplicates of QP A every 64 cycles on rotating ports, each
// claim read 200 cycles later, and a core reset in the slot after the fifth
// CNP. No two CNPs leave closer than one interval, across the reset too.
TEST(cnp_spacing_across_core_reset) {
    Fixture f;
    const double period = 1e6 / 93.75;
    const int64_t interval = interval_length(f.model.ecn_interval(), period);
    const int64_t sweep_cycles = 4096;
    CnpSpacing spacing;
    int64_t release = 0;
    int64_t read_at = -1;
    int64_t last_read = 0;
    unsigned read_port = 0;
    bool reset_done = false;

    for (int64_t now = 0; now < 400000; now += 64) {
        if (!reset_done && spacing.departures() == 5 && now > last_read) {
            reset_done = true;
            f.model.sweep_cnp_words();
            release = now + 1;
            read_at = -1;
        }
        if (now - release < sweep_cycles) continue;
        if (read_at >= 0 && now >= read_at) {
            if (f.model.serve(read_port, f.location, read_at - release).cnp) {
                spacing.departed(qp_a, int64_t(std::llround(double(read_at) * period)), interval);
                last_read = read_at;
            }
            read_at = -1;
        }
        unsigned port = unsigned(now / 64) % 8;
        Outcome outcome = f.model.receive(port, ce_capsule(port, qp_a, 0x0F0), false, now - release);
        if (outcome.cnp) {
            read_at = now + 200;
            read_port = port;
        }
    }
    CHECK(reset_done);
    CHECK(spacing.departures() >= 10);
    CHECK(spacing.errors().empty());
    for (const std::string &error : spacing.errors()) std::printf("  %s\n", error.c_str());
    CHECK(spacing.closest() >= interval);
}

// Settings given with the cycle they reach the engine's inputs apply from
// the operations whose cycle 7 is that cycle or later
TEST(ecn_settings_taken_in_cycle_7) {
    Fixture f;
    f.model.set_ecn_interval(0);
    Outcome claim = f.model.receive(0, ce_capsule(0, qp_a, 0x100), false, 1000);
    CHECK(claim.cnp);

    f.model.set_ecn_dscp(0x2E, 3000);
    CHECK_EQ(f.model.ecn_changes_waiting(), size_t(1));
    CHECK(f.model.serve(0, f.location, 3001).cnp);
    CHECK_EQ(f.model.ecn_dscp(), ecn_dscp_default);
    CHECK(!f.model.cnp_frames(0).empty() && f.model.cnp_frames(0).back().dscp == ecn_dscp_default);

    CHECK(f.model.receive(0, ce_capsule(0, qp_a, 0x101), false, 4000).cnp);
    CHECK(f.model.serve(0, f.location, 4002).cnp);
    CHECK_EQ(f.model.ecn_dscp(), 0x2Eu);
    CHECK(f.model.cnp_frames(0).back().dscp == 0x2E);

    // Disabled from cycle 6000: a request in cycle 9 = 6001 still claims,
    // and the read in cycle 9 = 7000 clears the word without a CNP
    f.model.set_ecn_enable(false, 6000);
    CHECK(f.model.receive(0, ce_capsule(0, qp_a, 0x102), false, 6001).cnp);
    CHECK(f.model.ecn_enable());
    CnpRead read = f.model.ack_read_cnp(0, f.location, 7000);
    CHECK(read.cleared);
    CHECK(!read.cnp);
    CHECK(!f.model.receive(0, ce_capsule(0, qp_a, 0x103), false, 8000).cnp);
    CHECK_EQ(f.model.ecn_changes_waiting(), size_t(0));
}

// Changes given out of order wait in cycle order, and a later interval of
// the same cycle wins
TEST(ecn_settings_in_cycle_order) {
    Fixture f;
    CHECK_EQ(f.model.set_ecn_interval(200, 900), ecn_interval_max);
    f.model.set_ecn_interval(4, 500);
    f.model.set_ecn_interval(6, 500);
    f.model.receive(0, capsule_frame(0, qp_a, 0x100), false, 501);
    CHECK_EQ(f.model.ecn_interval(), ecn_interval_default);
    f.model.receive(0, capsule_frame(0, qp_a, 0x101), false, 502);
    CHECK_EQ(f.model.ecn_interval(), 6u);
    f.model.receive(0, capsule_frame(0, qp_a, 0x102), false, 902);
    CHECK_EQ(f.model.ecn_interval(), ecn_interval_max);

    EcnSettings settings;
    settings.enable = false;
    settings.interval = 9;
    settings.dscp = 0x0A;
    CHECK_EQ(f.model.set_ecn(settings), 9u);
    CHECK(!f.model.ecn_enable());
    CHECK_EQ(f.model.ecn_dscp(), 0x0Au);
}
