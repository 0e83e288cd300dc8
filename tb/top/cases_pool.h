// Case commands for the unit pool: admission in adjacent slots, links filled
// to a count, the pool's balance, parser waits and lockstep traffic
#ifndef TOP_CASES_POOL_H
#define TOP_CASES_POOL_H

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"

class CaseRunner;

class PoolCommands {
  public:
    PoolCommands(TopBench &bench, CaseRunner &runner) : bench(bench), runner(runner) {}

    bool handles(const std::string &command) const;
    bool run(const std::string &command, const std::vector<std::string> &words);

  private:
    using Words = std::vector<std::string>;

    bool fail(const std::string &text);
    std::string frame_line(unsigned port, uint32_t qpn, uint32_t psn, bool write, unsigned length) const;

    bool command_adjacent(const Words &words);
    bool command_fill(const Words &words);
    bool command_held(const Words &words);
    bool command_pool(const Words &words);
    bool command_waits(const Words &words);
    bool command_lockstep(const Words &words);
    bool command_fresh(const Words &words);
    bool command_prefetch(const Words &words);
    bool calibrate(unsigned port, uint32_t qpn, bool write, unsigned length, const std::string &extra,
                   double &delay);

    TopBench &bench;
    CaseRunner &runner;

    // frame end to descriptor valid, per port, kind and length
    std::map<std::string, double> delays;

    // marks of the waits window
    struct Waits {
        bool watching = false;
        uint64_t cycles[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        uint64_t marked_pulses = 0;
        uint64_t marked_events = 0;
        uint64_t marked_starts[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    };
    std::shared_ptr<Waits> waits;
};

#endif
