// Case commands for the link lane test, eye scan and lane delays
#ifndef TOP_CASES_LANE_H
#define TOP_CASES_LANE_H

#include <cstdint>
#include <functional>
#include <string>
#include <vector>

#include "bench.h"

class CaseRunner;

class LaneCommands {
  public:
    LaneCommands(TopBench &bench, CaseRunner &runner);

    bool handles(const std::string &command) const;
    bool run(const std::string &command, const std::vector<std::string> &words);

  private:
    using Words = std::vector<std::string>;

    struct Snapshot {
        uint32_t status = 0;
        uint32_t errors[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        uint32_t words = 0;
        bool stale = false;
        Time taken = 0;
    };

    // What the bench sees of one link around a test
    struct Watch {
        bool test_active = false;
        Time active_since = never;
        uint64_t tests = 0;
        // words the receive domain wrote and link_core took while gated
        uint64_t gated_writes = 0;
        uint64_t gated_reads = 0;
        bool window_open = false;
        bool sclk = false;
        bool core_clk = false;
        bool aligned = false;
        uint64_t alignments = 0;
        uint64_t alignments_checked = 0;
        unsigned taps[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        unsigned cell_taps[8] = {11, 11, 11, 11, 11, 11, 11, 11};
        unsigned last_move = 0;
        uint64_t moved_while_up = 0;
        // lanes whose delay cell differed from its target at an alignment
        uint64_t misplaced_alignments = 0;
        std::string misplaced;
    };

    bool fail(const std::string &text);
    bool command_lane(const Words &words);

    bool start_test(unsigned link, const Words &words);
    bool stop_test(unsigned link, const Words &words);
    bool snapshot(unsigned link, bool stale_expected);
    bool check_counts(unsigned link, const Words &words);
    bool check_status(unsigned link, const Words &words);
    bool scan(unsigned link, const Words &words);
    bool read_map(unsigned link);
    bool check_map(unsigned link, const Words &words);
    bool write_centres(unsigned link, const Words &words);
    bool reset_during_scan(unsigned link, const Words &words);
    bool read_after_release(unsigned link, const std::function<bool()> &released, const std::string &what);
    int target_tap(unsigned link, unsigned lane) const;
    unsigned delay_tap(unsigned link, unsigned lane) const;
    void observe(unsigned link);
    void follow_cells(unsigned link);
    void close_window(unsigned link);

    TopBench &bench;
    CaseRunner &runner;
    Watch watch[2];
    Snapshot last[2];
    uint32_t map[2][8][4];
    bool map_read[2] = {false, false};
    int delay_offset[2][8];
    uint32_t control_written[2] = {0, 0};
    uint64_t other_delivered[2] = {0, 0};
    uint64_t early_bases[2] = {0, 0};
    uint64_t statistics_base[2][4];
    bool base_taken = false;
};

#endif
