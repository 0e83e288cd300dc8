// CNPs at the transmit pins: spacing of each QP's CNPs across all ports
#include "bench.h"

#include <cstdio>

using namespace refmodel;

namespace {

// One tick is 256 core_clk cycles at 93.75 MHz
const double tick_ps = 256.0 * 1e6 / 93.75;

// Offsets in a frame without VLAN tag, from the destination MAC
const size_t udp_source_at = 34;
const size_t opcode_at = 42;
const size_t dest_qp_at = 47;
const uint8_t opcode_cnp = 0x81;

}  // namespace

bool TopBench::is_cnp(const Bytes &frame) {
    return frame.size() > dest_qp_at + 3 && frame[12] == 0x08 && frame[13] == 0x00 && frame[23] == 17 &&
           frame[36] == (roce_udp_port >> 8) && frame[37] == (roce_udp_port & 0xFF) && frame[opcode_at] == opcode_cnp;
}

// The pins name a QP by the remote QPN and the UDP source port, which
// carries the low 14 bits of the local QPN
uint64_t TopBench::cnp_key(uint32_t remote_qpn, uint32_t local_qpn) {
    return (uint64_t(remote_qpn & 0xFFFFFF) << 14) | (local_qpn & 0x3FFF);
}

void TopBench::ecn_write(bool enable, unsigned interval, unsigned dscp) {
    management.write(reg::ecn_control, enable ? 1 : 0);
    management.write(reg::ecn_interval, interval);
    management.write(reg::ecn_dscp, dscp);
    ecn_written.enable = enable;
    ecn_written.interval = interval > 124 ? 124 : interval;
    ecn_written.dscp = dscp & 0x3F;
}

// Settings take effect somewhere inside the apply, so each one counts from
// the start of its apply write. The spacing check then uses the smaller of
// the old and the new interval across the change.
void TopBench::ecn_applied_now(Time start) {
    EcnSetting setting = ecn_written;
    setting.from = start;
    const EcnSetting &last = ecn_applied.back();
    if (setting.enable != last.enable || setting.interval != last.interval || setting.dscp != last.dscp)
        ecn_applied.push_back(setting);
}

unsigned TopBench::interval_between(Time first, Time second) const {
    unsigned smallest = 127;
    for (size_t i = 0; i < ecn_applied.size(); i++) {
        Time until = i + 1 < ecn_applied.size() ? ecn_applied[i + 1].from : never;
        if (ecn_applied[i].from <= second && until > first && ecn_applied[i].interval < smallest)
            smallest = ecn_applied[i].interval;
    }
    return smallest;
}

// Two CNPs of one QP must leave the pins at least one interval apart, on
// whichever ports they go out. A write or an invalidate makes a new QP of
// the location, which forget_cnp() takes into account.
void TopBench::cnp_at_pins(const TransmittedFrame &frame) {
    const Bytes &bytes = frame.bytes;
    cnps[frame.port]++;
    cnps_total++;
    if (bytes.size() != 78) {
        char text[96];
        snprintf(text, sizeof text, "port %u: CNP of %zu bytes, 78 expected", frame.port, bytes.size());
        error(text + std::string(": ") + hex_text(bytes));
    }
    uint32_t remote = (uint32_t(bytes[dest_qp_at]) << 16) | (uint32_t(bytes[dest_qp_at + 1]) << 8) | bytes[dest_qp_at + 2];
    uint32_t source = (uint32_t(bytes[udp_source_at]) << 8) | bytes[udp_source_at + 1];
    uint64_t key = cnp_key(remote, source);

    // A planted fault checks every CNP twice, as if it had left twice
    int checks = plant == "cnp_double" ? 2 : 1;
    for (int check = 0; check < checks; check++) {
        CnpHistory &history = cnp_history[key];
        if (history.count) {
            Time gap = frame.end - history.last;
            unsigned interval = interval_between(history.last, frame.end);
            Time least = Time(interval * tick_ps);
            if (gap < history.closest) history.closest = gap;
            if (gap < least) {
                char text[200];
                snprintf(text, sizeof text,
                         "CNPs of remote QPN 0x%06X (local QPN low bits 0x%04X) %.3f us apart on ports %u and %u, "
                         "interval %u ticks (%.3f us)",
                         remote, source & 0x3FFF, gap / 1e6, history.last_port, frame.port, interval, least / 1e6);
                error(text);
            }
        }
        history.last = frame.end;
        history.last_port = frame.port;
        history.count++;
    }
}

void TopBench::forget_cnp(uint32_t remote_qpn, uint32_t local_qpn) { cnp_history.erase(cnp_key(remote_qpn, local_qpn)); }

// The sample was taken in the cycle before this edge. The model applies it
// to every operation whose cycle 7 is that cycle or later.
void TopBench::follow_ecn_settings() {
    const EcnSettings &engine = snapshot.ecn;
    int64_t from = released_cycles ? int64_t(released_cycles) - 1 : -1;
    if (engine.enable != ecn_given.enable) model.set_ecn_enable(engine.enable, from);
    if (engine.interval != ecn_given.interval) {
        unsigned stored = model.set_ecn_interval(engine.interval, from);
        if (stored != engine.interval) {
            char text[96];
            snprintf(text, sizeof text, "engine interval input %u ticks, above the register's limit of 124",
                     engine.interval);
            error(text);
        }
    }
    if (engine.dscp != ecn_given.dscp) model.set_ecn_dscp(engine.dscp, from);
    ecn_given = engine;
}

// The engine's tick counter runs two cycles ahead of the cycle count that
// the bench gives the model, so it must read that count plus 2 after every
// edge. One mismatch is reported.
void TopBench::check_tick() {
    if (tick_checked) return;
    unsigned counter = sim.root->nvmeof_top__DOT__engine__DOT__tick_ahead & 0x7FFF;
    unsigned expected = unsigned((released_cycles + 2) % 32768);
    if (!snapshot.core_released || !(sim.root->nvmeof_top__DOT__engine_rst_n & 1) || counter == expected) return;
    tick_checked = true;
    char text[160];
    snprintf(text, sizeof text, "engine tick counter 0x%04X, the bench's cycle count from the reset release gives 0x%04X",
             counter, expected);
    error(text);
}

// After an apply the core side must hold what was written, clamped
bool TopBench::check_ecn_applied() {
    const auto &core = snapshot.ecn;
    bool held = sim.run_until(sim.now + 2 * microseconds, [&] {
        return core.enable == ecn_written.enable && core.interval == ecn_written.interval &&
               core.dscp == ecn_written.dscp;
    });
    if (held) return true;
    char text[160];
    snprintf(text, sizeof text,
             "after the apply the core holds ECN enable %u interval %u DSCP 0x%02X, written %u %u 0x%02X",
             unsigned(core.enable), core.interval, core.dscp, unsigned(ecn_written.enable),
             ecn_written.interval, ecn_written.dscp);
    error(text);
    return false;
}

std::string TopBench::frame_kind(const Bytes &frame) {
    if (is_cnp(frame)) return "cnp";
    if (frame.size() == 66 && frame[opcode_at] == op_acknowledge) {
        unsigned syndrome = frame[54] >> 5;
        if (syndrome == 0) return "ack";
        if (syndrome == 1) return "rnr";
        if (syndrome == 3) return "nak";
    }
    return "other";
}

// The planted parity error lands one edge after the push, when the word has
// been written pending. The next operation on the location reads it in its
// cycle 7 at the earliest, which is later, and reaches the model in its
// cycle 9, also later.
void TopBench::flip_cnp_word_bit(unsigned location, unsigned bit) {
    sim.root->nvmeof_top__DOT__engine__DOT__cnp_table__DOT__mem[location & 0xFFF] ^= uint16_t(1u << (bit % 12));
    model.flip_cnp_bit(location, bit);
    parity_flip.done = true;
    char text[120];
    snprintf(text, sizeof text, "bit %u of the word of location 0x%04X flipped at %.3f us while port %u owed its CNP",
             bit, location, sim.now / 1e6, parity_flip.port);
    parity_flip.report = text;
}
