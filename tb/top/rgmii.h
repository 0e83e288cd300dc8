// RGMII receive drivers and transmit monitors at the pins
#ifndef TOP_RGMII_H
#define TOP_RGMII_H

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "sim.h"

using Bytes = std::vector<uint8_t>;

// Receive timing figures of the pin and bank plan's RGMII budget. The
// window at the FPGA pins is 1.1 ns either side, so RXC follows each data
// change by 1.1 to 2.9 ns. The ECP5 capture window of an undelayed input is
// 1.9 to 2.7 ns after the pin's clock edge, so we take 2.3 ns as the clock
// insertion delay that the simulation does not have.
struct RgmiiTiming {
    double skew_min_ns = 1.1;
    double skew_max_ns = 2.9;
    double insertion_ns = 2.3;
};

class RgmiiReceive {
  public:
    RgmiiReceive(Sim &sim, unsigned port, double offset_ppm, double wander_ppm,
                 double wander_period_us, double start_ns, const RgmiiTiming &timing);

    void start();
    // Queue a frame (destination MAC to FCS). Its preamble does not start
    // before earliest, and on_end gets the time of the last RXC edge that
    // carries frame data.
    void send(const Bytes &frame, Time earliest = 0, std::function<void(Time)> on_end = nullptr);
    bool idle() const { return frames.empty() && position >= current.size() && gap_left == 0; }
    size_t queued() const { return frames.size(); }
    double period_ns() const;
    // First rising RXC edge after a time, from the edges already planned
    Time rise_after(Time when) const;
    void set_running(bool running) { stopped = !running; }

    unsigned port;
    uint64_t frames_sent = 0;
    uint64_t skew_frames[2] = {0, 0};

  private:
    struct Pending {
        Bytes bytes;
        Time earliest;
        std::function<void(Time)> on_end;
    };

    void schedule_cycle();
    double ppm_at(double time_ps) const;
    void set_data(unsigned nibble, bool control);
    void set_clock(bool level);

    Sim &sim;
    RgmiiTiming timing;
    double offset_ppm;
    double wander_ppm;
    double wander_period_ps;
    double next_rise_ps;
    double lead_ps;
    bool stopped = false;

    std::deque<Pending> frames;
    Bytes current;
    size_t position = 0;
    std::function<void(Time)> current_end;
    unsigned gap_left = 0;
};

struct TransmittedFrame {
    unsigned port;
    Bytes bytes;
    Time end;
};

class RgmiiTransmitMonitor {
  public:
    RgmiiTransmitMonitor(Sim &sim, std::function<void(const TransmittedFrame &)> on_frame);
    void observe();

    std::vector<std::string> errors;
    uint64_t frames[8] = {0, 0, 0, 0, 0, 0, 0, 0};

  private:
    struct PortState {
        bool clock = false;
        bool enable = false;
        bool in_frame = false;
        unsigned low_nibble = 0;
        unsigned idle_cycles = 100;
        Bytes bytes;
    };

    void rising(unsigned port, PortState &state);
    void falling(unsigned port, PortState &state);

    Sim &sim;
    std::function<void(const TransmittedFrame &)> on_frame;
    PortState ports[8];
};

#endif
