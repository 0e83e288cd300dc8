// Case commands for error injection through SPI and poisoned units
#ifndef TOP_CASES_INJECT_H
#define TOP_CASES_INJECT_H

#include <cstdint>
#include <string>
#include <vector>

#include "bench.h"

class CaseRunner;

class InjectCommands {
  public:
    InjectCommands(TopBench &bench, CaseRunner &runner);

    bool handles(const std::string &command) const;
    bool run(const std::string &command, const std::vector<std::string> &words);

  private:
    using Words = std::vector<std::string>;

    bool fail(const std::string &text);
    bool command_inject(const Words &words);
    bool command_poison(const Words &words);
    bool arm(const Words &words);
    bool check_state(const Words &words);
    bool write_location(const Words &words);
    bool two_ports(const Words &words);
    bool check_counts(const Words &words);
    int location_of(const std::string &text);

    TopBench &bench;
    CaseRunner &runner;

    // the fault as armed, and what the bench expects of it
    unsigned target = 0;
    unsigned location = 0;
    uint32_t qpn = 0;
    unsigned link = 0;
    bool armed = false;
    refmodel::ContextEntry saved_entry;
    size_t results_checked = 0;

    // statistics and controller figures at the last mark
    uint64_t poisoned_base[2] = {0, 0};
    uint64_t statistic_base[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t naks_base[2] = {0, 0};
    uint64_t resends_base[2] = {0, 0};
    size_t crc_faults_base[2] = {0, 0};
    std::vector<unsigned> poisoned_at_mark[2];
};

#endif
