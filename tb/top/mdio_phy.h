// Clause 22 PHY on the shared MDIO bus, with the board's pull-up
#ifndef TOP_MDIO_PHY_H
#define TOP_MDIO_PHY_H

#include <cstdint>
#include <string>
#include <vector>

#include "sim.h"

class MdioPhy {
  public:
    MdioPhy(Sim &sim, unsigned address);
    void observe();

    unsigned address;
    uint16_t registers[32];
    // PHY output delay after the rising MDC edge, 300 ns at most in clause 22
    Time output_delay = 300 * nanoseconds;

    std::vector<std::string> errors;
    uint64_t reads = 0;
    uint64_t writes = 0;
    uint64_t frames_ignored = 0;
    unsigned preamble_seen = 0;
    Time last_frame_start = 0;
    Time last_frame_end = 0;

  private:
    enum class State { preamble, start, opcode, phy, reg, turnaround, data };

    void rising();
    void falling();
    void defaults();
    void drive(bool on, int value);
    void error(const std::string &text);
    void update_pin();

    Sim &sim;
    State state = State::preamble;
    bool clock = false;
    bool in_reset = true;
    Time last_rise = 0;
    Time last_fall = 0;
    Time master_changed = 0;
    int master_level = -1;
    unsigned ones = 0;
    unsigned count = 0;
    unsigned opcode = 0;
    unsigned phy_field = 0;
    unsigned reg_field = 0;
    unsigned data = 0;
    bool addressed = false;
    bool reading = false;
    bool phy_drives = false;
    int phy_value = 1;
    uint64_t drive_version = 0;
};

#endif
