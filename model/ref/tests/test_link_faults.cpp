// Poison mark, pool words read by the link, loss for want of control words
// and the lane test
#include "bench.h"
#include "check.h"

using namespace refmodel;
using namespace bench;

namespace {

PoolFault fault(unsigned word, uint64_t data_bits, unsigned check_bits = 0) {
    PoolFault result;
    result.word = word;
    result.data_bits = data_bits;
    result.check_bits = check_bits;
    return result;
}

Unit as_read(Unit unit) {
    unit.pool_faults.clear();
    return unit;
}

}  // namespace

TEST(poison_read_rules) {
    Unit unit;
    unit.length = 36;
    for (unsigned i = 0; i < 36; i++) unit.data[i] = uint8_t(i + 1);

    // Three 16-byte reads cover 36 bytes, so words 0 to 5 are read and a
    // failing word 5 (bytes 40 to 47) poisons without changing a byte sent
    unit.pool_faults = {fault(5, 0x0300000000000000ull)};
    UnitRead read = read_unit(unit);
    CHECK(read.unit.poisoned);
    CHECK_EQ(read.failed_reads, 1u);
    CHECK_EQ(read.flag_word, 5);
    CHECK(read.unit.data == unit.data);
    unit.pool_faults = {fault(6, 3)};
    CHECK(!read_unit(unit).unit.poisoned);
    CHECK_EQ(read_unit(unit).failed_reads, 0u);

    // Two check bits poison and leave the data alone, one data bit is corrected
    unit.pool_faults = {fault(1, 0, 0x81)};
    read = read_unit(unit);
    CHECK(read.unit.poisoned && read.unit.data == unit.data);
    unit.pool_faults = {fault(2, uint64_t(1) << 63)};
    read = read_unit(unit);
    CHECK(!read.unit.poisoned && read.unit.data == unit.data);
    CHECK_EQ(read.corrected_reads, 1u);

    // Both words of one read fail: one count, the flag names bytes 0 to 7
    // first; a corrected and a failed word in one read count once each
    unit.pool_faults = {fault(3, 0x11), fault(2, 0x8000000000000001ull)};
    read = read_unit(unit);
    CHECK_EQ(read.failed_reads, 1u);
    CHECK_EQ(read.flag_word, 2);
    CHECK_EQ(read.unit.data[16], uint8_t(17 ^ 0x80));
    CHECK_EQ(read.unit.data[23], uint8_t(24 ^ 0x01));
    CHECK_EQ(read.unit.data[31], uint8_t(32 ^ 0x11));
    unit.pool_faults = {fault(0, 4), fault(1, 0, 0x06)};
    read = read_unit(unit);
    CHECK_EQ(read.corrected_reads, 1u);
    CHECK_EQ(read.failed_reads, 1u);
    CHECK_EQ(read.flag_word, 1);

    // The mark is word 1 bit 7 and the CRC covers it
    Unit marked = as_read(unit);
    marked.poisoned = true;
    UnitFrame frame = unit_frame(marked, 9);
    UnitFrame plain = unit_frame(as_read(unit), 9);
    CHECK_EQ(frame[1], plain[1] | 0x80);
    CHECK(frame[unit_frame_size(frame) - 1] != plain[unit_frame_size(plain) - 1]);
    DecodedUnit decoded = decode_unit_frame(frame);
    CHECK(decoded.crc_ok && decoded.format_ok && decoded.unit.poisoned);
}

// A fault planted in the second unit of a port's next frame, on a capsule
// and on WRITE data, and the flag held until it is cleared
TEST(poison_planted_units) {
    Responder model;
    load_tables(model);
    model.plant_pool_fault(2, 1, fault(0, 0x0000000000000101ull));
    model.receive(1, capsule_frame(1, qp_a, 0x100, 1, 128));
    Outcome outcome = model.receive(2, capsule_frame(2, qp_a, 0x101, 1, 128));
    CHECK(outcome.pool_fault);
    Outcome data = model.receive(2, write_frame(2, qp_a, 0x102, op_write_only, 20));
    CHECK(!data.pool_fault);

    // A fault planted in a frame that is then dropped goes with its units
    model.plant_pool_fault(2, 0, fault(0, 3));
    Outcome duplicate = model.receive(2, capsule_frame(2, qp_a, 0x100));
    CHECK_EQ(duplicate.verdict, int(verdict_duplicate));
    CHECK(duplicate.pool_fault);
    CHECK(!model.receive(2, capsule_frame(2, qp_a, 0x103)).pool_fault);
    CHECK(model.plant_queued_pool_fault(queue_a, 6, fault(0, 0, 0x01)));
    CHECK(model.plant_queued_pool_fault(queue_a, 5, fault(2, 0, 0x03)));
    CHECK(!model.plant_queued_pool_fault(queue_a, 7, fault(0, 3)));

    std::deque<Unit> units = model.queue_units(queue_a);
    CHECK_EQ(units.size(), size_t(7));
    unsigned poisoned = 0;
    for (unsigned seq = 0; seq < units.size(); seq++) {
        UnitRead read = read_unit(units[seq]);
        UnitCheck check = model.check_unit_frame(0, unit_frame(read.unit, seq));
        CHECK(check.ok);
        if (check.poisoned) poisoned++;
        CHECK_EQ(check.poisoned, seq == 3 || seq == 5);
    }
    CHECK_EQ(poisoned, 2u);
    CHECK_EQ(model.counter(event_pool_uncorrectable), 2u);
    CHECK_EQ(model.counter(event_pool_corrected), 1u);
    CHECK_EQ(model.counter(event_poisoned_sent(0)), 2u);
    CHECK_EQ(model.pool_flag().seq, 3u);
    CHECK_EQ(model.pool_flag().word, 0u);
    model.clear_pool_flag();
    CHECK(!model.pool_flag().valid);
    CHECK(model.check_unit_frame(0, unit_frame(read_unit(units[5]).unit, 5)).ok);
    CHECK_EQ(model.pool_flag().seq, 5u);
    CHECK_EQ(model.pool_flag().word, 2u);
}

TEST(link_loss_for_want_of_control_words) {
    Responder model;
    CHECK_EQ(model.link_loss_due(0), -1);
    model.link_up(0, 1000);
    CHECK_EQ(model.link_loss_due(0), 1640);
    model.link_control_word(0, 1200);
    model.link_control_word(1, 1300);
    CHECK_EQ(model.link_loss_due(0), 1840);
    CHECK_EQ(model.link_loss_due(1), -1);

    model.link_lost(0, loss_control_words);
    CHECK_EQ(model.counter(event_link_lost(0)), 1u);
    CHECK_EQ(model.counter(event_lost_for_control(0)), 1u);
    CHECK_EQ(model.link_loss_due(0), -1);
    model.link_up(1, 2000);
    model.link_lost(1, loss_other);
    CHECK_EQ(model.counter(event_link_lost(1)), 1u);
    CHECK_EQ(model.counter(event_lost_for_control(1)), 0u);
    CHECK_EQ(model.counter(event_lost_for_control(0)), 1u);
}

// Units held through a lane test, nothing delivered or acknowledged during
// it, and every unit resent once from TRAIN_RESUME after it
TEST(link_lane_test_holds_units) {
    Responder model;
    load_tables(model);
    std::vector<UnitFrame> sent;
    for (uint32_t psn = 0; psn < 6; psn++) {
        model.receive(0, capsule_frame(0, qp_a, 0x100 + psn));
        if (psn < 4) {
            sent.push_back(unit_frame(model.queue_units(queue_a).front(), psn));
            CHECK(model.check_unit_frame(0, sent.back()).ok);
        }
    }
    model.link_up(0, 100);
    CHECK_EQ(model.link_acknowledge(0, 1), 1u);
    model.link_release_all(0);

    model.lane_test_start(0);
    CHECK(model.in_lane_test(0));
    CHECK_EQ(model.link_loss_due(0), -1);
    CHECK(!model.check_unit_frame(0, sent[2]).ok);
    CHECK(!model.check_unit_frame(0, unit_frame(model.queue_units(queue_a).front(), 4)).ok);
    CHECK_EQ(model.link_acknowledge(0, 3), 0u);
    CHECK_EQ(model.lane_test_violations(0), 3u);
    CHECK_EQ(model.replay_size(0), size_t(3));
    CHECK_EQ(model.queue_count(queue_a), 5u);
    CHECK_EQ(model.units_linked(), 5u);
    CHECK_EQ(model.counter(event_link_lost(0)), 0u);

    model.lane_test_end(0);
    CHECK_EQ(int(model.link_train_resume(0, 2)), int(resume_taken));
    CHECK_EQ(model.replay_size(0), size_t(2));
    CHECK(model.check_unit_frame(0, sent[2]).resend);
    CHECK(model.check_unit_frame(0, sent[3]).resend);
    CHECK(model.check_unit_frame(0, unit_frame(model.queue_units(queue_a).front(), 4)).ok);
    CHECK(model.check_unit_frame(0, unit_frame(model.queue_units(queue_a).front(), 5)).ok);
    CHECK_EQ(model.link_acknowledge(0, 6), 4u);
    model.link_release_all(0);
    CHECK_EQ(model.queue_count(queue_a), 0u);
    CHECK_EQ(model.lane_test_violations(0), 3u);
}
