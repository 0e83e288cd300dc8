#include "ref_pool.h"

#include <cstdio>

namespace refmodel {

unsigned UnitPool::prefetch_units() const {
    unsigned total = 0;
    for (const Port &port : ports_) total += port.level;
    return total;
}

bool UnitPool::take_short(unsigned port) {
    bool short_frame = ports_[port].short_frame;
    ports_[port].short_frame = false;
    return short_frame;
}

// The refill select sees only the pool's own state: a prefetch below two
// units (counting the grant of the last cycle) wants one, fresh units go
// first, and the free list pops at most every third cycle and never in a
// pop-issue cycle. The grant lands in the prefetch a cycle later, and the
// parser sees it a cycle after that.
void UnitPool::step(const PoolInputs &inputs) {
    cycle_++;
    bool fresh_left = fresh_ < pool_units;
    bool list_ready = free_count_ != 0 && !list_read_ && !list_wait_ && !inputs.pop_issue;
    int choice = -1;
    if (alive_ && (fresh_left || list_ready))
        for (unsigned offset = 0; offset < 8 && choice < 0; offset++) {
            unsigned port = (turn_ + offset) % 8;
            if (ports_[port].level < prefetch_depth) choice = int(port);
        }

    char text[120];
    for (unsigned port = 0; port < 8; port++) {
        Port &state = ports_[port];
        bool take = (inputs.take >> port) & 1;
        bool wait = (inputs.wait >> port) & 1;
        if (take && state.count == 0) {
            std::snprintf(text, sizeof text, "cycle %llu: port %u takes a unit from an empty prefetch",
                          static_cast<unsigned long long>(cycle_), port);
            errors_.push_back(text);
            take = false;
        }

        // The parser counts its wait cycles from its last take and gives up
        // at the limit, when it stops waiting
        if (take) state.waited = 0;
        if (wait && ++state.waited == unit_wait_limit) {
            state.short_frame = true;
            state.waited = 0;
        }

        bool fill = (fill_ >> port) & 1;
        state.level = state.level + (choice == int(port) ? 1 : 0) - (take ? 1 : 0);
        state.count = state.count + (fill ? 1 : 0) - (take ? 1 : 0);
        state.valid = state.count != 0;
    }

    bool list_pop = choice >= 0 && !fresh_left;
    if (choice >= 0) {
        turn_ = unsigned(choice + 1) % 8;
        if (fresh_left) fresh_++;
    }
    bool read_before = list_read_;
    list_read_ = list_pop && free_count_ != 1;
    list_wait_ = read_before;
    if (list_pop && free_count_ == 0) errors_.push_back("free list popped while empty");
    free_count_ = free_count_ - (list_pop ? 1 : 0) + inputs.freed;
    fill_ = choice >= 0 ? uint8_t(1u << choice) : 0;

    // Event 105 when a parser starts to wait, one pulse at most a cycle
    empty_event_ = (inputs.wait & ~wait_seen_) != 0;
    wait_seen_ = inputs.wait;
    if (empty_event_) empty_events_++;
    alive_ = true;
}

}  // namespace refmodel
