// Case files: a line-by-line script of tables, traffic, faults and checks
#ifndef TOP_CASES_H
#define TOP_CASES_H

#include <map>
#include <memory>
#include <string>
#include <vector>

#include "bench.h"
#include "cases_ecn.h"
#include "cases_inject.h"
#include "cases_lane.h"
#include "cases_pool.h"
#include "cases_table.h"
#include "cases_traffic.h"

class ResetCommands;

struct QueuePairInfo {
    unsigned host = 7;
    unsigned pkey_index = 0;
    unsigned queue = 0;
    uint32_t remote = 0;
    int location = -1;
};

class CaseRunner {
  public:
    explicit CaseRunner(TopBench &bench)
        : bench(bench), traffic(bench, *this), table(bench, *this), ecn(bench, *this), pool(bench, *this),
          lane(bench, *this), inject(bench, *this) {}

    bool run_file(const std::string &path);
    bool run_line(const std::string &line);

    std::vector<std::string> notes;

  private:
    friend class ResetCommands;
    friend class TableCommands;
    friend class EcnCommands;
    friend class LaneCommands;
    friend class InjectCommands;
    friend class PoolCommands;
    using Words = std::vector<std::string>;

    bool fail(const std::string &text);
    bool option(const Words &words, const std::string &key, std::string &value) const;
    bool flag(const Words &words, const std::string &key) const;

    refmodel::RequestSpec request(unsigned port, uint32_t qpn, uint32_t psn, uint8_t opcode);
    uint32_t expected_psn(uint32_t qpn);

    bool command_setup();
    bool command_qp(const Words &words);
    bool command_collisions(const Words &words);
    bool command_send(const Words &words);
    bool command_write(const Words &words);
    bool command_burst(const Words &words);
    bool command_stream(const Words &words);
    bool command_spread(const Words &words);
    bool command_rate(const Words &words);
    bool command_expect(const Words &words);
    bool command_mgmt(const Words &words);
    bool command_link(const Words &words);
    bool command_restarts(LinkController &link, const Words &words);
    bool command_resends(LinkController &link, const Words &words);
    bool command_reset(const Words &words);
    bool command_latency(const Words &words);
    bool command_sweep_ports(const Words &words);
    bool command_sweep_mgmt(const Words &words);

    TopBench &bench;
    TrafficCommands traffic;
    TableCommands table;
    EcnCommands ecn;
    LaneCommands lane;
    InjectCommands inject;
    PoolCommands pool;
    std::shared_ptr<ResetCommands> reset_commands;
    std::map<uint32_t, QueuePairInfo> queue_pairs;
    std::map<unsigned, std::pair<uint64_t, uint32_t>> hosts;
    uint16_t pkeys[16] = {};
    std::shared_ptr<SentFrame> last_frame;
    std::vector<unsigned> ports_used;
    std::string file;
    int line_number = 0;
    Time rate_time = 0;
    uint64_t rate_descriptors = 0;
    uint64_t rate_ack_reads = 0;
    uint64_t rate_busy[2] = {0, 0};
    uint64_t rate_words[2] = {0, 0};
    size_t restarts_mark[2] = {0, 0};
    uint64_t resends_mark[2][2] = {{0, 0}, {0, 0}};
};

#endif
