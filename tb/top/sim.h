// Event kernel around the Verilated top level, times in picoseconds
#ifndef TOP_SIM_H
#define TOP_SIM_H

#include <cstdint>
#include <functional>
#include <queue>
#include <string>
#include <vector>

#include "Vnvmeof_top.h"
#include "Vnvmeof_top___024root.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#else
class VerilatedVcdC;
#endif

using Time = uint64_t;
const Time picoseconds = 1;
const Time nanoseconds = 1000;
const Time microseconds = 1000000;
const Time never = UINT64_MAX;

// Thrown when the image calls $stop, $error or $finish. It does not derive
// from std::exception, so that no case command can take it for a bad line.
struct SimulationStopped {
    Time when;
};

class Sim {
  public:
    Sim(int argc, char **argv);
    ~Sim();

    void at(Time when, std::function<void()> action);
    void after(Time delay, std::function<void()> action) { at(now + delay, std::move(action)); }
    void watch(std::function<void()> observer) { observers.push_back(std::move(observer)); }

    // Advance to the limit, or until the condition holds. Returns the
    // condition's value when it stopped.
    bool run_until(Time limit, const std::function<bool()> &condition = nullptr);
    void run_for(Time duration) { run_until(now + duration); }

    void write_coverage(const std::string &path);
    void trace(const std::string &path);

    VerilatedContext *context;
    Vnvmeof_top *top;
    Vnvmeof_top___024root *root;
    VerilatedVcdC *tracer = nullptr;
    Time now = 0;
    uint64_t evaluations = 0;

  private:
    struct Event {
        Time when;
        uint64_t order;
        std::function<void()> action;
        bool operator>(const Event &other) const {
            return when != other.when ? when > other.when : order > other.order;
        }
    };

    bool step(Time limit);

    std::priority_queue<Event, std::vector<Event>, std::greater<Event>> events;
    std::vector<std::function<void()>> observers;
    uint64_t order = 0;
};

#endif
