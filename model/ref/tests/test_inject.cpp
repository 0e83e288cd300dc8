// Error injection: refusals, context, CNP word, pool word and link CRC
#include "bench.h"
#include "check.h"

using namespace refmodel;
using namespace bench;

namespace {

const unsigned location_a = 0x048C;  // half 0, bucket 0x123, way 0
const uint32_t qp_b = 0x000B0B;
const unsigned queue_b = 5;

MgmtResult read_location(Responder &model, unsigned location, int64_t cycle = -1) {
    MgmtOp read;
    read.index = location;
    return model.management(read, cycle);
}

bool word_is_clean(const RamWord &word) {
    for (unsigned half = 0; half < 2; half++) {
        SecdedResult result = secded_decode(word.data[half], word.check[half]);
        if (result.corrected || result.uncorrectable) return false;
    }
    return true;
}

}  // namespace

TEST(inject_register_refusals) {
    Responder model;
    CHECK_EQ(model.inject_status().control(), 0u);

    // Stash slots and locations past the stash, DOUBLE on the CNP and link targets
    CHECK(!model.inject_arm(inject_context, 4096, false));
    CHECK(!model.inject_arm(inject_cnp, 4111, false));
    CHECK(!model.inject_arm(inject_context, 4200, true));
    CHECK(!model.inject_arm(inject_cnp, 12, true));
    CHECK(!model.inject_arm(inject_link_crc, 1, true));
    CHECK_EQ(model.inject_status().state, unsigned(inject_idle));
    CHECK_EQ(model.inject_status().control(), 0x40u);

    CHECK(model.inject_arm(inject_context, 4095, true));
    CHECK_EQ(model.inject_status().control(), 0x14u);
    CHECK(model.inject_arm(inject_pool, 0xABCDEF, true));
    CHECK_EQ(model.inject_status().control(), 0x15u);
    CHECK_EQ(model.inject_status().armed_value, 0xABCDEFu);

    // A refused arm leaves the armed fault alone
    CHECK(!model.inject_arm(inject_context, 4100, false));
    CHECK_EQ(model.inject_status().state, unsigned(inject_armed));
    CHECK_EQ(model.inject_status().target, unsigned(inject_pool));
    CHECK_EQ(model.inject_status().control(), 0x55u);

    model.inject_disarm();
    CHECK_EQ(model.inject_status().state, unsigned(inject_idle));
    CHECK(model.inject_arm(inject_link_crc, 1, false));
    model.inject_core_reset();
    CHECK_EQ(model.inject_status().state, unsigned(inject_idle));

    // A core reset keeps an applied fault's state and location
    Responder before;
    load_tables(before);
    CHECK(before.inject_arm(inject_context, location_a, false));
    before.receive(0, capsule_frame(0, qp_a, 0x100));
    Responder rebuilt;
    rebuilt.keep_through_core_reset(before);
    CHECK_EQ(rebuilt.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(rebuilt.inject_status().location, location_a);
    CHECK(before.inject_arm(inject_cnp, 7, false));
    rebuilt.keep_through_core_reset(before);
    CHECK_EQ(rebuilt.inject_status().state, unsigned(inject_idle));
    CHECK_EQ(rebuilt.inject_status().target, unsigned(inject_cnp));
}

// One bit at the next write, corrected at the next read with the entry intact
TEST(inject_context_one_bit) {
    Responder model;
    load_tables(model);
    CHECK(model.inject_arm(inject_context, location_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(model.inject_status().location, location_a);
    CHECK(!word_is_clean(model.ram_word(location_a)));
    CHECK_EQ(model.counter(98), 0u);

    Outcome next = model.receive(1, capsule_frame(1, qp_a, 0x101));
    CHECK_EQ(next.verdict, int(verdict_accept));
    CHECK_EQ(model.counter(98), 1u);
    CHECK(word_is_clean(model.ram_word(location_a)));
    CHECK_EQ(model.entry_at(location_a).expected_psn, 0x102u);

    // The read ended the watch, so a later write is no overwrite
    model.receive(1, capsule_frame(1, qp_a, 0x102));
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(model.counter(99), 0u);
}

// Two bits hide the tag: the QP is unknown, the location flagged, and a
// management read returns status 2
TEST(inject_context_two_bits) {
    Responder model;
    load_tables(model);
    CHECK(model.inject_arm(inject_context, location_a, true));
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));

    MgmtResult read = read_location(model, location_a);
    CHECK_EQ(read.status, unsigned(status_uncorrectable));
    CHECK_EQ(read.ecc_flag, int(location_a));
    CHECK_EQ(model.counter(99), 1u);

    Outcome dropped = model.receive(0, capsule_frame(0, qp_a, 0x101));
    CHECK_EQ(dropped.reason, int(reason_unknown_qp));
    CHECK_EQ(dropped.ecc_flag, int(location_a));
    CHECK_EQ(model.counter(96), 1u);
    CHECK_EQ(model.counter(99), 2u);
    CHECK_EQ(model.counter(12 * 0 + 10), 1u);
}

// A second operation issued within the history's reach reads the clean
// word and writes over the fault: overwritten, and nothing is counted
TEST(inject_context_overwritten) {
    Responder model;
    load_tables(model);
    CHECK(model.inject_arm(inject_context, location_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x100), false, 1000);
    model.receive(2, capsule_frame(2, qp_a, 0x101), false, 1003);
    CHECK_EQ(model.inject_status().state, unsigned(inject_overwritten));
    CHECK_EQ(model.counter(98), 0u);
    CHECK(word_is_clean(model.ram_word(location_a)));

    // Ten cycles after the write the RAM holds the fault
    CHECK(model.inject_arm(inject_context, location_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x102), false, 2000);
    MgmtResult early = read_location(model, location_a, 2009);
    CHECK_EQ(early.status, unsigned(status_done));
    CHECK(!word_is_clean(model.ram_word(location_a)));
    MgmtResult late = read_location(model, location_a, 2010);
    CHECK_EQ(late.status, unsigned(status_corrected));
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(model.counter(98), 1u);
}

// A lookup of another QP of the bucket reads the word but repairs and
// counts only its own entry
TEST(inject_context_read_by_neighbour) {
    Responder model;
    load_tables(model);
    uint32_t neighbour = qp_a ^ 0x000200 ^ 0x000001;
    CHECK_EQ(hash0(neighbour), hash0(qp_a));
    model.insert_qp(qp_entry(neighbour, 0x40, queue_a));
    CHECK(model.inject_arm(inject_context, location_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    CHECK_EQ(model.receive(1, capsule_frame(1, neighbour, 0x40)).verdict, int(verdict_accept));
    CHECK_EQ(model.counter(98), 0u);
    CHECK(!word_is_clean(model.ram_word(location_a)));
    model.receive(0, capsule_frame(0, qp_a, 0x101));
    CHECK_EQ(model.counter(98), 1u);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
}

// CNP word: bit 0 at the next write, repaired and counted at the next read.
// A move writes its target's word without reading it, which overwrites.
TEST(inject_cnp_word) {
    Responder model;
    load_tables(model);
    model.set_ecn_enable(true);
    CHECK(model.inject_arm(inject_cnp, location_a, false));
    RequestSpec spec = request(0, qp_a, 0x100, op_send_only);
    spec.payload = make_capsule(1, 64, 1);
    set_ecn_ce(spec);
    CHECK(model.receive(0, build_request(spec), false, 1000).cnp);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK(!cnp_parity_ok(model.cnp_word(location_a)));
    CnpRead read = model.ack_read_cnp(0, location_a, 1100);
    CHECK(read.parity_error);
    CHECK_EQ(model.counter(event_cnp_parity), 1u);
    CHECK(cnp_parity_ok(model.cnp_word(location_a)));

    unsigned target = bucket_location(1, hash1(qp_a), 2);
    MgmtOp invalidate;
    invalidate.code = code_invalidate;
    invalidate.index = target;
    CHECK(model.inject_arm(inject_cnp, target, false));
    model.management(invalidate, 2000);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    MgmtOp move;
    move.code = code_move;
    move.index = location_a;
    move.index2 = target;
    CHECK_EQ(model.management(move, 3000).status, unsigned(status_done));
    CHECK_EQ(model.inject_status().state, unsigned(inject_overwritten));
    CHECK(cnp_parity_ok(model.cnp_word(target)));
    CHECK_EQ(model.counter(event_cnp_parity), 1u);
}

// Pool fault armed for QP B with QP A live: A's units go out clean, B's
// first unit takes the fault in bytes 0 to 7
TEST(inject_pool_by_qpn) {
    Responder model;
    load_tables(model);
    model.insert_qp(qp_entry(qp_b, 0x10, queue_b));
    CHECK(model.inject_arm(inject_pool, qp_b, true));
    Outcome a = model.receive(0, capsule_frame(0, qp_a, 0x100));
    CHECK(!a.pool_fault);
    CHECK_EQ(model.inject_status().state, unsigned(inject_armed));
    Outcome b = model.receive(1, capsule_frame(1, qp_b, 0x10, 1, 128));
    CHECK(b.pool_fault);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(model.inject_status().location, 0u);

    Unit clean_a = model.queue_units(queue_a).front();
    CHECK(model.check_unit_frame(0, unit_frame(clean_a, 0)).ok);
    Unit stored = model.queue_units(queue_b).front();
    Unit sent = stored;
    sent.pool_faults.clear();
    sent.poisoned = true;
    sent.data[7] ^= 0x03;
    UnitFrame frame = unit_frame(sent, 1);
    CHECK_EQ(frame[1] & 0x80, 0x80u);
    UnitCheck check = model.check_unit_frame(0, frame);
    CHECK(check.ok && check.poisoned);
    CHECK_EQ(model.counter(event_pool_uncorrectable), 1u);
    CHECK_EQ(model.counter(event_poisoned_sent(0)), 1u);
    CHECK(model.pool_flag().valid);
    CHECK_EQ(model.pool_flag().word, 0u);
    CHECK_EQ(model.pool_flag().seq, 1u);

    // The unit without its mark, or with its data as stored, is not the unit as read
    Unit unmarked = sent;
    unmarked.poisoned = false;
    CHECK(!model.check_unit_frame(0, unit_frame(unmarked, 1)).ok);
    // A resend is read again and marked again
    UnitCheck resend = model.check_unit_frame(0, frame);
    CHECK(resend.ok && resend.resend && resend.poisoned);
    CHECK_EQ(model.counter(event_pool_uncorrectable), 2u);
    CHECK_EQ(model.counter(event_poisoned_sent(0)), 2u);
    CHECK_EQ(model.counter(event_poisoned_sent(1)), 0u);
    CHECK(model.check_unit_frame(0, unit_frame(model.queue_units(queue_b).front(), 2)).ok);
}

// One bit is corrected at the read, and a dropped frame takes the fault away
TEST(inject_pool_one_bit_and_dropped_frame) {
    Responder model;
    load_tables(model);
    CHECK(model.inject_arm(inject_pool, qp_a, false));
    Outcome duplicate = model.receive(0, capsule_frame(0, qp_a, 0x0FF));
    CHECK_EQ(duplicate.verdict, int(verdict_duplicate));
    CHECK(duplicate.pool_fault);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));

    CHECK(model.inject_arm(inject_pool, qp_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    Unit unit = model.queue_units(queue_a).front();
    Unit as_read = unit;
    as_read.pool_faults.clear();
    UnitCheck check = model.check_unit_frame(0, unit_frame(as_read, 0));
    CHECK(check.ok && !check.poisoned);
    CHECK_EQ(model.counter(event_pool_corrected), 1u);
    CHECK_EQ(model.counter(event_pool_uncorrectable), 0u);
    CHECK(!model.pool_flag().valid);
}

// The link CRC fault: the next frame has CRC bit 0 inverted, the location
// latches its seq, and the resend after the NAK is clean
TEST(inject_link_crc) {
    Responder model;
    load_tables(model);
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    model.receive(0, capsule_frame(0, qp_a, 0x101));
    Unit first = model.queue_units(queue_a)[0];
    Unit second = model.queue_units(queue_a)[1];
    CHECK(model.check_unit_frame(0, unit_frame(first, 0)).ok);

    CHECK(model.inject_arm(inject_link_crc, 0, false));
    CHECK(!model.check_unit_frame(0, unit_frame(second, 1)).ok);
    UnitFrame faulty = unit_frame(second, 1);
    faulty[unit_frame_size(faulty) - 1] ^= 1;
    UnitCheck check = model.check_unit_frame(0, faulty);
    CHECK(check.ok && check.crc_fault && !check.resend);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
    CHECK_EQ(model.inject_status().location, 1u);
    CHECK_EQ(model.next_seq(0), 2u);

    UnitCheck resend = model.check_unit_frame(0, unit_frame(second, 1));
    CHECK(resend.ok && resend.resend && !resend.crc_fault);
    CHECK(!model.check_unit_frame(0, faulty).ok);
}

// The top bench's ACK read by location repairs or counts the entry's word
// like any other read of it
TEST(inject_context_met_by_ack_read) {
    Responder model;
    load_tables(model);
    CHECK(model.inject_arm(inject_context, location_a, false));
    model.receive(0, capsule_frame(0, qp_a, 0x100), false, 1000);
    CnpRead read = model.ack_read_cnp(0, location_a, 1020);
    CHECK_EQ(read.ecc_flag, -1);
    CHECK_EQ(model.counter(98), 1u);
    CHECK(word_is_clean(model.ram_word(location_a)));

    CHECK(model.inject_arm(inject_context, location_a, true));
    model.receive(0, capsule_frame(0, qp_a, 0x101), false, 2000);
    CHECK_EQ(model.ack_read_cnp(0, location_a, 2006).ecc_flag, -1);
    CHECK_EQ(model.ack_read_cnp(0, location_a, 2020).ecc_flag, int(location_a));
    CHECK_EQ(model.counter(99), 1u);
    CHECK_EQ(model.inject_status().state, unsigned(inject_applied));
}
