// Top-level bench: the image, its pins, the reference model and the checks
#ifndef TOP_BENCH_H
#define TOP_BENCH_H

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "controller.h"
#include "refmodel.h"
#include "rgmii.h"
#include "sim.h"
#include "spi.h"

struct SentFrame {
    uint64_t id = 0;
    unsigned port = 0;
    Bytes bytes;
    bool wants_descriptor = false;
    uint32_t qpn = 0;
    uint32_t psn = 0;
    // a frame sent across a port reset may never reach the parser
    bool may_vanish = false;
    Time end = 0;
    bool ended = false;
    bool decided = false;
    refmodel::Outcome outcome;
    uint64_t issue_cycle = 0;
    uint64_t valid_cycle = 0;
    Time valid_time = 0;
    Time issue_time = 0;
    int expected_verdict = -1;
    int expected_owed = -1;
};

class TopBench {
  public:
    TopBench(int argc, char **argv);

    // bring-up
    void power_on();
    bool wait_ready(Time limit);
    bool wait_links(Time limit);

    // tables, through SPI and into the model at the issue slot
    bool table_op(const refmodel::MgmtOp &op, refmodel::MgmtResult *result = nullptr);
    bool set_port(unsigned port, uint64_t mac, uint32_t ip);
    bool apply_config();
    int place_qp(const refmodel::ContextEntry &entry, int forced_location = -1);

    // traffic
    std::shared_ptr<SentFrame> send(unsigned port, const Bytes &frame, Time earliest = 0);
    bool drain(Time limit);
    // Until every frame sent so far has its verdict
    bool run_until_decided(Time limit);
    bool check_statistics(const std::vector<unsigned> &ports);

    void error(const std::string &text);
    bool passed() const;
    void report(FILE *out);

    Sim sim;
    refmodel::Responder model;
    RgmiiTiming timing;
    std::vector<std::unique_ptr<RgmiiReceive>> ports;
    RgmiiTransmitMonitor transmit;
    std::unique_ptr<LinkController> links[2];
    Management management;

    std::vector<std::string> errors;
    std::vector<std::string> notes;
    uint64_t core_cycles = 0;
    // core_clk edges since the core reset release, the model's cycle
    uint64_t released_cycles = 0;
    uint64_t lookups = 0;
    uint64_t descriptors = 0;
    uint64_t ack_reads = 0;
    uint64_t responses[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    std::map<unsigned, long> count_adjust;
    std::function<void(const Delivery &)> on_delivery;
    std::function<void(unsigned port, const refmodel::Outcome &, SentFrame &)> on_decision;
    std::function<void(const TransmittedFrame &)> on_response;
    uint64_t port_mac[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint32_t port_ip[8] = {0, 0, 0, 0, 0, 0, 0, 0};

    // Management operations waiting for their issue slot, and the model's
    // answer to each one taken
    std::deque<refmodel::MgmtOp> armed;
    std::deque<refmodel::MgmtResult> model_results;
    uint64_t mgmt_issue_cycle = 0;
    Time mgmt_issue_time = 0;
    Time ignore_responses_until = 0;
    unsigned rnr_timer = 5;
    // The oscillator stops at its next low phase after this time
    Time oscillator_stop_at = never;
    Time oscillator_stopped_for = 0;
    std::string plant;
    unsigned queue_limits[64];

    // A commit sent without waiting, and its check once it is done
    void commit_async(const refmodel::MgmtOp &op);
    bool commit_finish(const refmodel::MgmtOp &op);
    bool compare_result(const refmodel::MgmtOp &op, const refmodel::MgmtResult &seen);
    // The core's own state is gone after a core reset, its block RAM tables
    // are kept
    void core_reset_model();
    void rebuild_at_core_release();
    void forget_frames(unsigned port);

    // Owed responses as the builders serve them (responses.cpp)
    struct Read {
        uint32_t qpn = 0;
        unsigned location = 0;
        Bytes frame;
        Time time = 0;
        bool cnp = false;
    };
    std::deque<Read> reads[8];
    std::map<unsigned, Time> owed_since[8];
    std::map<unsigned, Time> last_served[8];
    uint64_t results_sent[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t results_empty = 0;
    size_t owed_peak[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    // Longest time from a verdict that owes to the ACK read of its location
    Time worst_wait[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    unsigned worst_wait_location[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Time worst_wait_time[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    // Locations whose CNP word is pending for a port, by the model's claims
    // and reads, and the most at once
    long cnp_pending[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    long cnp_pending_peak[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    // locations that claimed a CNP on each port since the last clear
    std::vector<bool> cnp_claimed[8];
    size_t cnp_claimed_count[8] = {0, 0, 0, 0, 0, 0, 0, 0};

    // Owed bitmaps of the builders as their ports show them. A push sets a
    // bit and an accepted ACK read clears it, and a push wins in one cycle.
    std::vector<bool> image_owed[8];
    // What the model's ACK reads did with the CNP words, until their results
    std::deque<refmodel::CnpRead> cnp_reads[8];
    size_t image_owed_count[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    size_t image_owed_peak[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Time image_owed_peak_time[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    // With check_pushes on, every push must name the location of the next
    // owing verdict of its port, and every ACK read a location still owed.
    // The next drain checks that no verdict went without its push and
    // turns the check off, because a move pushes with no verdict.
    bool check_pushes = false;
    bool push_planted = false;
    std::deque<unsigned> pushes_expected[8];
    void start_push_check();

    // ECN settings as applied, and each QP's CNPs at the pins (cnp.cpp)
    struct EcnSetting {
        Time from = 0;
        bool enable = false;
        unsigned interval = 18;
        unsigned dscp = 0x30;
    };
    EcnSetting ecn_written;
    std::vector<EcnSetting> ecn_applied = {EcnSetting()};
    struct CnpHistory {
        Time last = 0;
        unsigned last_port = 0;
        uint64_t count = 0;
        Time closest = never;
    };
    std::map<uint64_t, CnpHistory> cnp_history;
    uint64_t cnps[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t cnps_total = 0;
    // Shortest and longest time from a CNP's read to its first bit at the pins
    Time cnp_delay_least = never;
    Time cnp_delay_most = 0;
    static bool is_cnp(const Bytes &frame);
    static std::string frame_kind(const Bytes &frame);
    static uint64_t cnp_key(uint32_t remote_qpn, uint32_t local_qpn);
    void ecn_write(bool enable, unsigned interval, unsigned dscp);
    void ecn_applied_now(Time start);
    unsigned interval_between(Time first, Time second) const;
    void cnp_at_pins(const TransmittedFrame &frame);
    void forget_cnp(uint32_t remote_qpn, uint32_t local_qpn);
    bool check_ecn_applied();
    // Kinds of the frames each port sent (cnp, ack, nak, rnr)
    std::vector<std::string> pin_kinds[8];
    // Context edits that found their location's CNP word pending
    uint64_t edits_met_pending = 0;
    // A CNP word bit flipped in the engine's RAM and the model after a push
    struct ParityFlip {
        bool armed = false;
        bool done = false;
        unsigned location = 0;
        unsigned bit = 0;
        unsigned port = 0;
        std::string report = "not placed";
    } parity_flip;
    void flip_cnp_word_bit(unsigned location, unsigned bit);

    bool check_all_statistics();
    Time core_period_ps() const { return 10667; }

    // units each link released, as the pool shows them
    uint64_t releases[2] = {0, 0};

    // The pool's prefetches and free list against the model's UnitPool,
    // stepped on every core_clk edge with the image's takes, waits, pop
    // issues and frees (cases_pool.cpp)
    refmodel::UnitPool unit_pool;
    refmodel::PoolInputs pool_inputs;
    uint64_t pool_mismatches = 0;
    // event 105 pulses of the image since the pool's reset
    uint64_t pool_events_seen = 0;
    uint64_t wait_starts[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t wait_cycles[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint8_t waits_last = 0;
    uint8_t pool_valid_last = 0;
    uint8_t pool_take_last = 0;
    bool take_planted = false;
    bool wait_planted = false;
    // fewest free units (free list and fresh) seen since the last reset of it
    unsigned free_least = 1024;
    // Free, prefetched, in arrival, queued and in flight must add up to
    // 1,024. It is checked only with every frame decided.
    bool pool_balance(std::string &text);

  private:
    void observe_core();
    void core_edge();
    void sample_pool();
    void pool_edge();
    void pool_descriptor(unsigned port, bool no_unit, unsigned status);
    void handshake(unsigned port, int64_t cycle9);
    void defer(int64_t cycle, std::function<void()> action);
    void run_deferred(bool all);
    void release_units();
    // a release reaches the model five edges after it is seen
    static const int64_t release_delay = 4;
    void follow_ecn_settings();
    // ECN inputs last handed to the model
    refmodel::EcnSettings ecn_given;
    void check_tick();
    bool tick_checked = false;
    void decided(SentFrame &frame);
    void clock25();
    void sample_result();
    void take_result();
    void note_owed(unsigned port, const refmodel::Outcome &outcome);
    void note_read(unsigned port, unsigned location);
    void track_owed();
    void note_edit(const refmodel::MgmtOp &op);
    void forget_responses();
    bool response_seen(unsigned port, const Bytes &frame, const refmodel::ResponseMatch &match);

    struct Snapshot {
        uint32_t grant = 0;
        uint8_t release = 0;
        uint32_t release_queue = 0;
        uint8_t desc_valid = 0;
        uint8_t desc_no_unit = 0;
        uint32_t desc_status = 0;
        uint32_t qpn[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        uint32_t psn[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        uint8_t result_valid = 0;
        unsigned result_port = 0;
        unsigned result_kind = 0;
        uint32_t result_psn = 0;
        uint32_t result_msn = 0;
        uint32_t result_dqpn = 0;
        uint8_t push = 0;
        unsigned push_location = 0;
        uint8_t read_valid = 0;
        unsigned read_location[8] = {0, 0, 0, 0, 0, 0, 0, 0};
        bool core_released = false;
        // ECN inputs of the engine in this cycle
        refmodel::EcnSettings ecn;
        bool result_cnp = false;
    } snapshot;
    // Operations handed to the model in their cycle 9, in issue order
    struct Deferred {
        int64_t cycle;
        std::function<void()> action;
    };
    std::deque<Deferred> deferred;
    bool core_clock = false;
    bool link_started[2] = {false, false};
    uint8_t valid_last = 0;
    uint64_t valid_since[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    Time valid_since_time[8] = {0, 0, 0, 0, 0, 0, 0, 0};

    std::deque<std::shared_ptr<SentFrame>> waiting[8];
    uint64_t next_frame_id = 1;
    double clk25_next_ps = 0.0;
};

std::string hex_text(const Bytes &bytes, size_t limit = 96);

#endif
