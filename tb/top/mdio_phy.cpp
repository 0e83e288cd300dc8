#include "mdio_phy.h"

#include <cstdio>

MdioPhy::MdioPhy(Sim &sim_, unsigned address_) : address(address_), sim(sim_) {
    defaults();
    sim.top->mdio = 1;
}

void MdioPhy::defaults() {
    for (uint16_t &value : registers) value = 0;
    registers[0] = 0x1140;
    registers[1] = 0x796D;
    registers[2] = 0x0022;
    registers[3] = 0x1622;
}

void MdioPhy::error(const std::string &text) {
    char prefix[48];
    snprintf(prefix, sizeof prefix, "%.1f ns: MDIO: ", sim.now / 1e3);
    errors.push_back(prefix + text);
}

// Master, PHY and the pull-up
void MdioPhy::update_pin() {
    bool master = sim.top->mdio__en & 1;
    if (master && phy_drives) error("master and PHY drive the bus together");
    int level = master ? (sim.top->mdio__out & 1) : phy_drives ? phy_value : 1;
    sim.top->mdio = uint8_t(level);
}

void MdioPhy::drive(bool on, int value) {
    uint64_t version = ++drive_version;
    sim.after(output_delay, [this, version, on, value] {
        if (version != drive_version) return;
        phy_drives = on;
        phy_value = value;
        update_pin();
    });
}

void MdioPhy::observe() {
    bool reset_now = !(sim.top->phy_rst_n & 1);
    if (reset_now != in_reset) {
        in_reset = reset_now;
        if (in_reset) {
            defaults();
            drive_version++;
            phy_drives = false;
            state = State::preamble;
            ones = 0;
        }
    }

    int master = (sim.top->mdio__en & 1) ? int(sim.top->mdio__out & 1) : -1;
    if (master != master_level) {
        if (master_level >= 0 && last_rise && sim.now - last_rise < 10 * nanoseconds)
            error("master changed MDIO within 10 ns of the rising MDC edge");
        master_level = master;
        master_changed = sim.now;
    }
    update_pin();

    bool level = sim.top->mdc & 1;
    if (level == clock) return;
    clock = level;
    if (clock)
        rising();
    else
        falling();
}

void MdioPhy::falling() {
    if (sim.now - last_rise < 160 * nanoseconds) error("MDC high for under 160 ns");
    last_fall = sim.now;
}

void MdioPhy::rising() {
    if (last_rise && state != State::preamble && sim.now - last_rise < 400 * nanoseconds)
        error("MDC period under 400 ns");
    if (last_fall && sim.now - last_fall < 160 * nanoseconds) error("MDC low for under 160 ns");
    if (master_level >= 0 && sim.now - master_changed < 10 * nanoseconds)
        error("MDIO set up less than 10 ns before the rising MDC edge");
    last_rise = sim.now;
    int bit = sim.top->mdio & 1;
    bool master_drives = master_level >= 0;
    if (in_reset) return;

    switch (state) {
    case State::preamble:
        if (bit) {
            ones++;
            break;
        }
        if (ones < 32) {
            char text[64];
            snprintf(text, sizeof text, "frame start after a preamble of %u ones", ones);
            error(text);
            frames_ignored++;
            ones = 0;
            break;
        }
        preamble_seen = ones;
        last_frame_start = sim.now;
        ones = 0;
        state = State::start;
        break;
    case State::start:
        if (!bit) error("second start bit is 0");
        state = State::opcode;
        count = 0;
        opcode = 0;
        break;
    case State::opcode:
        opcode = (opcode << 1) | unsigned(bit);
        if (++count == 2) {
            if (opcode != 1 && opcode != 2) error("opcode neither read nor write");
            state = State::phy;
            count = 0;
            phy_field = 0;
        }
        break;
    case State::phy:
        phy_field = (phy_field << 1) | unsigned(bit);
        if (++count == 5) {
            state = State::reg;
            count = 0;
            reg_field = 0;
        }
        break;
    case State::reg:
        reg_field = (reg_field << 1) | unsigned(bit);
        if (++count == 5) {
            state = State::turnaround;
            count = 0;
            reading = opcode == 2;
            addressed = phy_field == address;
        }
        break;
    case State::turnaround:
        if (reading) {
            if (master_drives) error("master drives MDIO in the turnaround of a read");
            if (count == 0 && addressed) drive(true, 0);
            if (count == 1 && addressed) {
                if (bit) error("turnaround of a read does not read 0");
                data = registers[reg_field];
                drive(true, (data >> 15) & 1);
            }
        } else if (!master_drives || bit != (count == 0 ? 1 : 0)) {
            error("turnaround of a write is not 10 from the master");
        }
        if (++count == 2) {
            state = State::data;
            count = 0;
            if (!reading) data = 0;
        }
        break;
    case State::data:
        if (reading) {
            if (master_drives) error("master drives MDIO in the data of a read");
            count++;
            if (addressed) drive(count < 16, count < 16 ? int((data >> (15 - count)) & 1) : 1);
            if (count == 16) {
                if (addressed) reads++;
                state = State::preamble;
                ones = 0;
            }
        } else {
            data = (data << 1) | unsigned(bit);
            if (++count == 16) {
                if (addressed) {
                    writes++;
                    if (reg_field != 2 && reg_field != 3) registers[reg_field] = uint16_t(data);
                }
                state = State::preamble;
                ones = 0;
            }
        }
        if (state == State::preamble) last_frame_end = sim.now;
        break;
    }
}
