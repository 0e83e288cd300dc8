// Case commands for lone resets, clock faults, RAM errors and MDIO
#ifndef TOP_CASES_RESET_H
#define TOP_CASES_RESET_H

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"
#include "mdio_phy.h"

class CaseRunner;

class ResetCommands {
  public:
    ResetCommands(TopBench &bench, CaseRunner &runner);

    bool handles(const std::string &command) const;
    bool run(const std::string &command, const std::vector<std::string> &words);

  private:
    using Words = std::vector<std::string>;

    bool fail(const std::string &text);
    bool command_pll(const Words &words);
    bool command_oscillator(const Words &words);
    bool command_core_first(const Words &words);
    bool command_mgmt_reset(const Words &words);
    bool command_commit_reset(const Words &words);
    bool command_edit_reset_sweep(const Words &words);
    bool command_word_reset(const Words &words);
    bool command_ecc(const Words &words);
    bool command_mdio(const Words &words);

    // Core reset from any source: the bench forgets what the reset loses,
    // and at release the model drops the core's own state
    void core_reset_begin(Time hold);
    bool core_reset_end(const Words &words, Time limit);
    bool wait_signal(const std::function<bool()> &condition, Time limit, const std::string &what);
    uint8_t &upset(const std::string &which);
    void force_mgmt_reset();
    bool table_read_raw(unsigned location, refmodel::MgmtResult &result,
                        unsigned table = refmodel::table_context);
    void watch_pool_store();
    void note_flags();

    TopBench &bench;
    CaseRunner &runner;
    std::unique_ptr<MdioPhy> phy;

    // pool fault armed on the next store, and what it must cause
    std::vector<unsigned> pool_bits;
    bool pool_armed = false;
    bool pool_pending = false;
    unsigned pool_address = 0;
    unsigned pool_flag_expected = 0;
    long pool_corrected = 0;
    long pool_uncorrectable = 0;
    bool watching_pool = false;
    bool core_clock = false;

    // location and entry of each QP before its damage
    std::map<uint32_t, std::pair<unsigned, refmodel::ContextEntry>> damaged;

    // first context ECC flag the model raised since the last clear
    int context_flag = -1;
    size_t results_seen = 0;
};

#endif
