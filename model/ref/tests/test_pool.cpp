// Pool units with the parsers' prefetches, cycle by cycle
#include "check.h"

using namespace refmodel;

namespace {

PoolInputs idle() { return PoolInputs(); }

void run(UnitPool &pool, unsigned cycles) {
    for (unsigned i = 0; i < cycles; i++) pool.step(idle());
}

// Fresh units run out after 1,024 grants: port 0 takes every unit it can,
// one every other cycle, and each goes straight back to the free list
void use_up_fresh(UnitPool &pool) {
    bool taken_last = false;
    while (pool.fresh() < pool_units) {
        PoolInputs inputs;
        if (pool.unit_valid(0) && !taken_last) inputs.take = 1;
        taken_last = inputs.take;
        inputs.freed = inputs.take;
        pool.step(inputs);
    }
}

}  // namespace

// After the reset every prefetch fills from fresh units, one a cycle in
// port order, and a unit is valid two cycles after its grant
TEST(pool_fills_after_reset) {
    UnitPool pool;
    pool.step(idle());
    CHECK_EQ(pool.prefetch_units(), 0u);
    pool.step(idle());
    CHECK_EQ(pool.granted(), 0x01u);
    CHECK_EQ(pool.level(0), 1u);
    CHECK(!pool.unit_valid(0));
    pool.step(idle());
    CHECK_EQ(pool.granted(), 0x02u);
    CHECK(pool.unit_valid(0));
    run(pool, 14);
    CHECK_EQ(pool.prefetch_units(), 16u);
    CHECK_EQ(pool.fresh(), 16u);
    for (unsigned port = 0; port < 8; port++) CHECK_EQ(pool.level(port), 2u);
    run(pool, 4);
    CHECK_EQ(pool.fresh(), 16u);
    CHECK_EQ(pool.free_units(), pool_units - 16);
    CHECK_EQ(pool.held(), 0u);
    CHECK(pool.errors().empty());
}

// Takes and refills: a refill goes round robin from the port after the
// last grant, and a take from an empty prefetch is an error
TEST(pool_round_robin_refill) {
    UnitPool pool;
    run(pool, 20);
    PoolInputs takes;
    takes.take = 0x81;
    pool.step(takes);
    CHECK_EQ(pool.level(0), 1u);
    CHECK_EQ(pool.level(7), 1u);
    pool.step(idle());
    CHECK_EQ(pool.granted(), 0x01u);
    pool.step(idle());
    CHECK_EQ(pool.granted(), 0x80u);
    CHECK_EQ(pool.held(), 2u);

    UnitPool empty;
    PoolInputs early;
    early.take = 0x04;
    empty.step(early);
    CHECK_EQ(empty.errors().size(), size_t(1));
}

// Once the fresh units are gone, the free list pops at most every third
// cycle and never in a pop-issue cycle
TEST(pool_free_list_spacing) {
    UnitPool pool;
    run(pool, 20);
    use_up_fresh(pool);
    CHECK(pool.errors().empty());
    run(pool, 10);
    CHECK_EQ(pool.prefetch_units(), 16u);
    CHECK_EQ(pool.free_count(), pool_units - 16);

    // Every port takes both units in two cycles, and the refills start
    // while the second take arrives
    PoolInputs all;
    all.take = 0xFF;
    pool.step(all);
    std::vector<unsigned> grants;
    for (unsigned cycle = 0; cycle < 60; cycle++) {
        PoolInputs inputs = cycle == 0 ? all : PoolInputs();
        inputs.pop_issue = cycle == 6 || cycle == 7;
        pool.step(inputs);
        if (pool.granted()) grants.push_back(cycle);
    }
    CHECK_EQ(grants.size(), size_t(16));
    for (size_t i = 1; i < grants.size(); i++) CHECK(grants[i] - grants[i - 1] >= 3);
    for (unsigned cycle : grants) CHECK(cycle != 6 && cycle != 7);
    CHECK_EQ(pool.prefetch_units(), 16u);
    CHECK_EQ(pool.held(), 16u);
}

// Event 105 pulses when a parser starts to wait, once a cycle however many
// start together, and a parser that waits 15 cycles has its frame short
TEST(pool_empty_event_and_short_frame) {
    UnitPool pool;
    PoolInputs wait;
    wait.wait = 0x05;
    pool.step(wait);
    CHECK(pool.empty_event());
    pool.step(wait);
    CHECK(!pool.empty_event());
    wait.wait = 0x07;
    pool.step(wait);
    CHECK(pool.empty_event());
    CHECK_EQ(pool.empty_events(), 2u);
    pool.step(idle());
    wait.wait = 0x01;
    pool.step(wait);
    CHECK_EQ(pool.empty_events(), 3u);

    // Port 0 has waited four cycles, port 1 once and port 2 twice
    for (unsigned cycle = 0; cycle < 10; cycle++) pool.step(wait);
    CHECK(!pool.take_short(0));
    pool.step(wait);
    CHECK(pool.take_short(0));
    CHECK(!pool.take_short(0));
    CHECK(!pool.take_short(1));
    CHECK_EQ(pool.empty_events(), 3u);
}
