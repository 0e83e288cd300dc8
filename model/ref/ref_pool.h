// Pool units and the parsers' prefetches, cycle by cycle
#ifndef REF_POOL_H
#define REF_POOL_H

#include <cstdint>
#include <string>
#include <vector>

namespace refmodel {

const unsigned pool_units = 1024;
const unsigned prefetch_depth = 2;
// Wait cycles after which a parser marks its frame short of units
const unsigned unit_wait_limit = 15;

// What the pool sees from the rest of the image in one core_clk cycle
struct PoolInputs {
    // unit_take and unit_wait of each parser, as the pool receives them
    uint8_t take = 0;
    uint8_t wait = 0;
    // A link pop issues in this cycle, which keeps the free list from popping
    bool pop_issue = false;
    // Units spliced onto the free list in this cycle, a freed verdict chain
    // or one released unit
    unsigned freed = 0;
};

class UnitPool {
  public:
    // One rising core_clk edge with the inputs of the cycle before it. The
    // first edge after the core reset only wakes the pool.
    void step(const PoolInputs &inputs);

    // After the edge: unit_valid, each prefetch's level (units held and the
    // one granted last cycle), and the counts that the pool keeps
    bool unit_valid(unsigned port) const { return ports_[port].valid; }
    unsigned level(unsigned port) const { return ports_[port].level; }
    unsigned prefetch_units() const;
    unsigned free_count() const { return free_count_; }
    unsigned fresh() const { return fresh_; }
    // Units neither free nor prefetched: in frames in arrival or in queues
    unsigned held() const { return pool_units - free_units() - prefetch_units(); }
    unsigned free_units() const { return pool_units - fresh_ + free_count_; }
    // The grant of the last cycle, one bit per port
    uint8_t granted() const { return fill_; }

    // Event 105 pulsed at this edge, and pulses so far
    bool empty_event() const { return empty_event_; }
    uint64_t empty_events() const { return empty_events_; }
    // The port's frame in arrival waited unit_wait_limit cycles with no
    // unit and is short of units. Cleared when read, at the descriptor.
    bool take_short(unsigned port);
    const std::vector<std::string> &errors() const { return errors_; }

  private:
    struct Port {
        unsigned level = 0;
        unsigned count = 0;
        bool valid = false;
        unsigned waited = 0;
        bool short_frame = false;
    };
    Port ports_[8];
    bool alive_ = false;
    unsigned fresh_ = 0;
    unsigned free_count_ = 0;
    bool list_read_ = false;
    bool list_wait_ = false;
    unsigned turn_ = 0;
    uint8_t fill_ = 0;
    uint8_t wait_seen_ = 0;
    bool empty_event_ = false;
    uint64_t empty_events_ = 0;
    uint64_t cycle_ = 0;
    std::vector<std::string> errors_;
};

}  // namespace refmodel

#endif
