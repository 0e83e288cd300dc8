#include "bench.h"
#include "check.h"

using namespace refmodel;
using namespace bench;

namespace {

// A QPN whose bucket in the given half is the given one
uint32_t qpn_for(unsigned half, unsigned bucket, unsigned way) {
    if (half == 0) return (way << 9) | (bucket ^ way);
    unsigned high = way + 4;
    unsigned rotated = bucket ^ high;
    unsigned low = ((rotated >> 4) & 0x1F) | ((rotated & 0xF) << 5);
    return (high << 9) | low;
}

// Every location of the table and the stash holds a QP. A write onto a
// valid location is refused, so QP A goes first.
void fill_table(Responder &model) {
    MgmtOp invalidate;
    invalidate.table = table_context;
    invalidate.code = code_invalidate;
    invalidate.index = unsigned(model.find_qp(qp_a));
    model.management(invalidate);
    for (unsigned half = 0; half < 2; half++)
        for (unsigned bucket = 0; bucket < context_buckets; bucket++)
            for (unsigned way = 0; way < context_ways; way++) {
                ContextEntry entry = qp_entry(qpn_for(half, bucket, way), 1, 1);
                model.write_context(bucket_location(half, bucket, way), entry);
            }
    for (unsigned slot = 0; slot < stash_slots; slot++)
        model.write_context(stash_location(slot), qp_entry(0x100000 + slot, 1, 1));
}

uint32_t qpn_at(const Responder &model, unsigned location) { return model.entry_at(location).qpn; }

}  // namespace

TEST(owed_bit_set_by_every_owing_verdict) {
    Responder model;
    load_tables(model);
    unsigned location = unsigned(model.find_qp(qp_a));

    Outcome accept = model.receive(0, capsule_frame(0, qp_a, 0x100));
    CHECK_EQ(accept.owed_location, int(location));
    CHECK(model.owed_bit(0, location));
    CHECK(!model.owed_bit(1, location));

    // Already owed: the bit stays as it was, the verdict still names it
    Outcome second = model.receive(0, capsule_frame(0, qp_a, 0x101));
    CHECK_EQ(second.owed_location, int(location));
    CHECK_EQ(model.owed_bits(0).size(), size_t(1));

    // A silent out-of-sequence packet sets nothing
    model.serve(0, location);
    CHECK(!model.owed_bit(0, location));
    CHECK_EQ(model.receive(0, capsule_frame(0, qp_a, 0x110)).owed_location, int(location));
    model.serve(0, location);
    Outcome silent = model.receive(0, capsule_frame(0, qp_a, 0x111));
    CHECK_EQ(silent.owed, int(kind_none));
    CHECK_EQ(silent.owed_location, -1);
    CHECK(!model.owed_bit(0, location));

    // A drop owes nothing
    Outcome unknown = model.receive(0, capsule_frame(0, 0x777777, 0));
    CHECK_EQ(unknown.owed_location, -1);
}

// One bit per location however many duplicates arrive, and one ACK with
// the PSN at the time of the read
TEST(owed_duplicate_flood_coalesces) {
    Responder model;
    load_tables(model);
    unsigned location = unsigned(model.find_qp(qp_a));
    model.receive(0, capsule_frame(0, qp_a, 0x100));
    model.receive(0, capsule_frame(0, qp_a, 0x101));
    for (int i = 0; i < 1000; i++) {
        Outcome duplicate = model.receive(0, capsule_frame(0, qp_a, 0x0F0));
        CHECK_EQ(duplicate.verdict, int(verdict_duplicate));
        CHECK_EQ(duplicate.owed_location, int(location));
    }
    CHECK_EQ(model.owed_bits(0).size(), size_t(1));
    CHECK_EQ(model.counter(7), 1000u);

    AckResult read = model.serve(0, location);
    CHECK_EQ(read.kind, int(kind_ack));
    CHECK_EQ(read.psn, 0x101u);
    CHECK_EQ(read.msn, 2u);
    CHECK_EQ(read.dqpn, qp_a_remote);
    CHECK(model.pending().empty());
    CHECK_EQ(model.serve(0, location).kind, int(kind_none));
}

// Location order from after the last one served, wrapping at 4,111
TEST(owed_served_in_location_order) {
    Responder model;
    load_tables(model);
    uint32_t qpns[3] = {0x000456, 0x000789, 0x00ABCD};
    for (uint32_t qpn : qpns) model.insert_qp(qp_entry(qpn, 0, 2));
    unsigned a = unsigned(model.find_qp(qp_a));
    model.receive(3, capsule_frame(3, qp_a, 0x100));
    for (uint32_t qpn : qpns) model.receive(3, capsule_frame(3, qpn, 0));

    std::vector<unsigned> owed = model.owed_bits(3);
    CHECK_EQ(owed.size(), size_t(4));
    for (size_t i = 1; i < owed.size(); i++) CHECK(owed[i - 1] < owed[i]);

    // A builder that last served the second location goes on with the third
    // and wraps to the first
    int next = model.next_owed_bit(3, int(owed[1]));
    CHECK_EQ(next, int(owed[2]));
    CHECK_EQ(model.next_owed_bit(3, int(owed[3])), int(owed[0]));

    // A location owed again behind the pointer waits for the wrap, so no
    // other location is served twice before it
    std::vector<unsigned> served;
    int last = int(owed[1]);
    for (int step = 0; step < 4; step++) {
        last = model.next_owed_bit(3, last);
        served.push_back(unsigned(last));
        CHECK_EQ(model.serve(3, unsigned(last)).kind, int(kind_ack));
        if (step == 0) {
            ContextEntry entry = model.entry_at(served[0]);
            model.receive(3, capsule_frame(3, entry.qpn, (entry.expected_psn - 1) & 0xFFFFFF));
        }
    }
    CHECK_EQ(served[0], owed[2]);
    CHECK_EQ(served[1], owed[3]);
    CHECK_EQ(served[2], owed[0]);
    CHECK_EQ(served[3], owed[1]);
    CHECK_EQ(model.next_owed_bit(3, last), int(served[0]));
    CHECK_EQ(model.serve(3, served[0]).kind, int(kind_ack));
    CHECK(a == owed[0] || a == owed[1] || a == owed[2] || a == owed[3]);
    CHECK(model.pending().empty());
    CHECK_EQ(model.next_owed_bit(3, -1), -1);
}

// A move pushes its destination on the ports that owe, and the old bit
// answers location not valid. A write clears what the location owed.
TEST(owed_bit_follows_edits) {
    Responder model;
    load_tables(model);
    unsigned from = unsigned(model.find_qp(qp_a));
    model.receive(2, capsule_frame(2, qp_a, 0x100));
    model.receive(5, capsule_frame(5, qp_a, 0x101));

    unsigned to = bucket_location(1, hash1(qp_a), 2);
    MgmtOp move;
    move.table = table_context;
    move.code = code_move;
    move.index = from;
    move.index2 = to;
    CHECK_EQ(model.management(move).status, unsigned(status_done));
    CHECK(model.owed_bit(2, to));
    CHECK(model.owed_bit(5, to));
    CHECK(!model.owed_bit(0, to));
    CHECK_EQ(model.serve(2, from).kind, int(kind_qp_gone));
    AckResult moved = model.serve(2, to);
    CHECK_EQ(moved.kind, int(kind_ack));
    CHECK_EQ(moved.psn, 0x101u);

    MgmtOp invalidate;
    invalidate.table = table_context;
    invalidate.code = code_invalidate;
    invalidate.index = to;
    model.management(invalidate);
    CHECK(model.owed_bit(5, to));
    CHECK_EQ(model.serve(5, to).kind, int(kind_qp_gone));
    model.write_context(to, qp_entry(qp_a, 0x200, queue_a));
    CHECK_EQ(model.serve(5, to).kind, int(kind_none));
    CHECK(model.pending().empty());
}

// Every location of the table and the stash owing on one port at once, each
// by a duplicate so that no queue fills: one sweep serves each exactly once,
// and nothing is left owed
TEST(owed_every_location_one_port) {
    Responder model;
    load_tables(model);
    fill_table(model);

    unsigned duplicates = 0;
    for (unsigned index = 0; index < owed_bitmap_size; index++) {
        unsigned location = index < 4096 ? index : stash_location(index - 4096);
        uint32_t qpn = qpn_at(model, location);
        CHECK_EQ(model.find_qp(qpn), int(location));
        Outcome outcome = model.receive(4, capsule_frame(4, qpn, 0, 0, 2));
        duplicates += outcome.verdict == verdict_duplicate;
        CHECK_EQ(outcome.owed_location, int(location));
    }
    CHECK_EQ(duplicates, owed_bitmap_size);
    CHECK_EQ(model.owed_bits(4).size(), size_t(owed_bitmap_size));
    CHECK_EQ(model.pending().size(), size_t(owed_bitmap_size));

    int last = -1;
    unsigned served = 0;
    unsigned in_order = 0;
    for (int next = model.next_owed_bit(4, last); next >= 0; next = model.next_owed_bit(4, last)) {
        in_order += last < next;
        AckResult read = model.serve(4, unsigned(next));
        served += read.kind == kind_ack && read.psn == 0 && read.msn == 0;
        last = next;
    }
    CHECK_EQ(served, owed_bitmap_size);
    CHECK_EQ(in_order, owed_bitmap_size);
    CHECK(model.pending().empty());
}
