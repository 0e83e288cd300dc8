// Storage controller model at the far end of one backend link
#ifndef TOP_CONTROLLER_H
#define TOP_CONTROLLER_H

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "refmodel.h"
#include "sim.h"

struct Delivery {
    unsigned link;
    unsigned seq;
    refmodel::Unit unit;
    Time payload_end;
};

class LinkController {
  public:
    LinkController(Sim &sim, refmodel::Responder &model, unsigned link, double offset_ppm);

    void start();
    void observe();

    // Faults, counted from now on
    void drop_unit(unsigned after_units) { drop_at.push_back(units_seen + after_units); }
    void corrupt_unit(unsigned after_units) { corrupt_at.push_back(units_seen + after_units); }
    void drop_control(unsigned after_words) { drop_control_at.push_back(control_sent + after_words); }
    void corrupt_control(unsigned after_words) { corrupt_control_at.push_back(control_sent + after_words); }
    void send_nak() { pending_nak = true; }
    // The next NAK we send is lost on the lanes
    void drop_nak() { naks_to_drop++; }
    // Hold ACK and CREDIT at the values last sent, or let them go again
    void hold(bool on) { holding = on; }
    // Acknowledge each unit only this long after its delivery
    void delay_acks(Time delay) {
        ack_delay = delay;
        ack_ready = expected;
        acks_waiting.clear();
    }
    // Stop the clock for a while and come back with only the kept sequence
    // number. The ACK of anything not yet acknowledged is lost.
    void reboot(Time stopped_for);
    // Reboot as soon as the next unit is delivered, before its ACK leaves
    void reboot_after_delivery(Time stopped_for) { reboot_pending = stopped_for; }

    // Lane impairments at our transmit pins: data of lane k changes skew[k]
    // ps after the forwarded clock edge, and with a closure window it reads
    // as random for that long around each transition. skew >= window / 2.
    void set_skew(unsigned lane, double picoseconds) { skew_ps[lane] = picoseconds; }
    void set_eye_window(double picoseconds) { eye_window_ps = picoseconds; }
    double lane_skew(unsigned lane) const { return skew_ps[lane]; }
    double eye_window() const { return eye_window_ps; }
    double bit_time_ps() const { return half_period_ps; }
    // With any impairment the clock edge moves this much later, so a lane
    // may lead the clock by up to clock_lag_ps - window / 2
    static constexpr double clock_lag_ps = 1000.0;
    // Every PRBS bit of the lane inverted in what we send, or not
    void invert_lane(unsigned lane, bool on) { inverted = on ? uint8_t(inverted | (1u << lane)) : uint8_t(inverted & ~(1u << lane)); }
    // One bit of the lane inverted in the next PRBS word we send
    void plant_bit_error(unsigned lane) { bit_error_lane = int(lane); }
    // The lane sends each bit one bit time late from now on, or on time again
    void slip(unsigned lane, bool on) { slipped = on ? uint8_t(slipped | (1u << lane)) : uint8_t(slipped & ~(1u << lane)); }
    // The first LANE_TEST received is taken as damaged on the lanes
    void corrupt_first_lane_test() { lane_test_corrupt = true; }
    // Forwarded clock and data held low for a while, state kept
    void stop_clock(Time stopped_for) { clock_stopped_until = sim.now + stopped_for; }

    bool up() const { return state == State::up; }
    bool in_test() const { return state == State::test; }
    bool fpga_prbs_seen() const { return state == State::test && prbs_seen; }
    bool quiet() const { return outgoing.empty() && !ack_due && acks_waiting.empty(); }

    unsigned link;
    unsigned buffer_units = 64;
    // Model sequence numbers start at zero. After a core reset the FPGA
    // numbers from our kept value, so model seq = wire seq - seq_offset.
    unsigned seq_offset = 0;
    bool plant_unit = false;
    bool plant_early_release = false;
    bool plant_prbs = false;
    // lane bits as taken at each forwarded clock edge, up to the limit
    std::vector<std::pair<Time, unsigned>> lane_capture;
    size_t capture_limit = 0;
    // Set by a core reset: the FPGA comes back with nothing to replay and
    // numbers from our kept value
    bool core_reset_pending = false;
    std::function<void(const Delivery &)> on_delivery;

    std::vector<std::string> errors;
    uint64_t units_seen = 0;
    uint64_t units_delivered = 0;
    uint64_t units_old = 0;
    uint64_t units_bad = 0;
    uint64_t naks_sent = 0;
    uint64_t trainings = 0;
    uint64_t control_sent = 0;
    uint64_t words_busy = 0;
    uint64_t words_total = 0;
    unsigned expected = 0;
    unsigned kept = 0;

    // lane test
    uint64_t lane_tests_seen = 0;
    uint64_t lane_tests_ignored = 0;
    uint64_t lane_tests_entered = 0;
    uint64_t lane_tests_ended = 0;
    Time test_entered_at = 0;
    Time test_ended_at = 0;
    // the FPGA's PRBS words checked and the bit errors per lane
    uint64_t prbs_words_checked = 0;
    uint64_t prbs_errors[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    uint64_t prbs_words_sent = 0;
    // TRAIN_BASE words from the FPGA after its PRBS and before its training
    // words at the end of a test
    uint64_t early_train_bases = 0;
    uint64_t bit_errors_sent = 0;
    // Unit frames seen with the poison mark, and the QPN of each seq so seen.
    // A seq seen poisoned must carry the mark on every send.
    uint64_t poisoned_frames = 0;
    std::map<unsigned, uint32_t> poisoned_qpn;
    std::map<unsigned, bool> marks_seen;
    // seq of each unit frame whose bad CRC the model's injected fault
    // accounts for
    std::vector<unsigned> crc_faults_seen;
    // control words we sent, and the last one before the test
    Time last_control_at = 0;

    // Each return of the FPGA's forwarded clock, and each end of our own
    // reboot, is followed by training words only up to the first TRAIN_BASE.
    // A clock stop that cut a unit frame keeps how far the frame had come.
    struct Restart {
        Time at = 0;
        bool reboot = false;
        int cut_word = -1;
        int cut_size = 0;
        unsigned training_words = 0;
        bool clean = false;
    };
    std::vector<Restart> restarts;
    // resends of a NAK's seq, and rewinds with no NAK of ours in flight,
    // which only a replay timeout makes
    uint64_t nak_resends = 0;
    uint64_t timeout_resends = 0;
    uint64_t naks_lost = 0;

  private:
    enum class State { training, answering, up, rebooting, test };

    struct Prbs31 {
        uint32_t state = 0x7FFFFFFF;
        void seed(unsigned lane) { state = 0x7FFFFFFFu ^ (lane << 8); }
        unsigned next() {
            unsigned bit = (state >> 30) & 1u;
            state = ((state << 1) | (((state >> 30) ^ (state >> 27)) & 1u)) & 0x7FFFFFFFu;
            return bit;
        }
    };
    static uint32_t prbs_word(Prbs31 *lanes);

    void receive_bit(unsigned lanes);
    uint32_t history_word() const;
    void receive_word(uint32_t word);
    void watch_resends(uint32_t word);
    void forget_stream();
    void check_restart_word(uint32_t word);
    void receive_unit();
    void edge();
    uint32_t next_word();
    void queue_control(unsigned type, unsigned value);
    bool impaired() const;
    void drive_lanes(unsigned lanes);
    void enter_test();
    void end_test();
    void receive_test_word(uint32_t word);
    void error(const std::string &text);

    Sim &sim;
    refmodel::Responder &model;
    State state = State::training;

    // receive side
    bool clock_seen = false;
    Time last_toggle = 0;
    uint64_t bit_count = 0;
    uint32_t history[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    bool aligned = false;
    unsigned phase = 0;
    unsigned realign_phase = 0;
    unsigned realign_run = 0;
    uint64_t realign_bit = 0;
    bool in_frame = false;
    refmodel::UnitFrame frame{};
    int frame_words = 0;
    int frame_size = 19;
    bool skipping = false;
    bool control_gap = false;
    Time payload_end = 0;
    bool nak_sent = false;
    unsigned training_run = 0;
    uint64_t answered_at = 0;
    bool log_words = false;
    // time of the first bit of the word being taken
    Time bit_times[4] = {0, 0, 0, 0};
    Time word_started = 0;
    // training words only, from the first edge after a clock stop at the
    // phase of that edge, or from our alignment after a reboot
    bool restart_bits = false;
    bool restart_words = false;
    uint64_t restart_bit_count = 0;
    // The FPGA owes an idle word between a NAK's arrival and the first word
    // of the frame that carries the NAK's seq
    struct NakWatch {
        bool armed = false;
        unsigned seq = 0;
        Time sent_at = 0;
        Time from = 0;
    } nak_watch;
    // the last frame header taken in step, the first bit of the last idle
    // word, and our last ACK or TRAIN_RESUME that moved
    bool header_valid = false;
    unsigned header_seq = 0;
    Time last_idle_at = 0;
    Time ack_moved_at = 0;
    std::map<unsigned, refmodel::UnitFrame> delivered;
    std::vector<uint64_t> drop_at;
    std::vector<uint64_t> corrupt_at;

    // transmit side
    double half_period_ps;
    double next_edge_ps = 0.0;
    bool clock_level = false;
    unsigned bit_time = 0;
    uint32_t word_out = 0;
    std::deque<uint32_t> outgoing;
    bool ack_due = false;
    bool pending_nak = false;
    bool holding = false;
    unsigned credit_sent = 0;
    bool credit_valid = false;
    unsigned ack_sent = 0;
    Time ack_delay = 0;
    // delivery time and the next expected number after it, for late ACKs
    std::deque<std::pair<Time, unsigned>> acks_waiting;
    unsigned ack_ready = 0;
    unsigned ack_point();
    Time stopped_until = 0;
    Time reboot_started = 0;
    Time reboot_pending = 0;
    unsigned idle_words = 0;
    unsigned naks_to_drop = 0;
    std::vector<uint64_t> drop_control_at;
    std::vector<uint64_t> corrupt_control_at;

    // lane test: our generators, and the checkers of the FPGA's lanes
    Prbs31 transmit_prbs[8];
    Prbs31 receive_prbs[8];
    bool prbs_sending = false;
    bool prbs_seen = false;
    bool prbs_stopped = false;
    bool lane_test_corrupt = false;
    int bit_error_lane = -1;

    // lane impairments
    double skew_ps[8] = {0, 0, 0, 0, 0, 0, 0, 0};
    double eye_window_ps = 0.0;
    uint8_t slipped = 0;
    uint8_t inverted = 0;
    unsigned lanes_sent = 0;
    unsigned lanes_driven = 0;
    uint64_t lane_generation = 0;
    uint64_t noise = 0x9E3779B97F4A7C15ull;
    Time clock_stopped_until = 0;
};

#endif
