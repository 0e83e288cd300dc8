// CNP word, tick and CNP spacing check
#ifndef REF_CNP_H
#define REF_CNP_H

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace refmodel {

// One tick is 256 core_clk cycles and the tick counter wraps at 128
const unsigned tick_cycles = 256;
const unsigned tick_wrap = 128;
const unsigned cnp_guard = 3;
const unsigned ecn_interval_max = 124;
const unsigned ecn_interval_default = 18;
const unsigned ecn_dscp_default = 0x30;

// ECN_CONTROL bit 0, ECN_INTERVAL and ECN_DSCP as the engine uses them
struct EcnSettings {
    bool enable = false;
    unsigned interval = ecn_interval_default;
    unsigned dscp = ecn_dscp_default;
};

// The engine registers its ECN inputs in an operation's cycle 7, two cycles
// before the cycle 9 in which the model takes the operation
const int64_t ecn_sample_lead = 2;

// Cycle n is the core_clk cycle after n rising edges with the core reset
// released, in which {tick, prescaler} holds n mod 32,768
unsigned tick_of_cycle(int64_t cycle);

// {parity, port[2:0], pending, time[6:0]}, even parity over all 12 bits
struct CnpWord {
    unsigned time = 0;
    bool pending = false;
    unsigned port = 0;
};

uint16_t cnp_pack(const CnpWord &word);
CnpWord cnp_unpack(uint16_t bits);
bool cnp_parity_ok(uint16_t bits);
// Same time and pending, same port while pending, both with good parity
bool cnp_same_meaning(uint16_t a, uint16_t b);
// (now - time) mod 128
unsigned cnp_age(unsigned now_tick, unsigned time);

// Minimum spacing of one QP's CNPs at the pins. The testbench gives each
// departure with the interval in force, in its own time unit.
class CnpSpacing {
  public:
    // False and one error when the QP's previous CNP left less than
    // min_gap before this one
    bool departed(uint32_t qpn, int64_t time, int64_t min_gap);
    // A write or an invalidate makes a new QP, which is due at once
    void forget(uint32_t qpn);
    const std::vector<std::string> &errors() const { return errors_; }
    unsigned departures() const { return departures_; }
    // Smallest spacing seen, -1 before any QP has sent two
    int64_t closest() const { return closest_; }

  private:
    std::map<uint32_t, int64_t> last_;
    std::vector<std::string> errors_;
    unsigned departures_ = 0;
    int64_t closest_ = -1;
};

// Length of an interval of ECN_INTERVAL ticks, in the period's unit
int64_t interval_length(unsigned interval_ticks, double core_period);

}  // namespace refmodel

#endif
