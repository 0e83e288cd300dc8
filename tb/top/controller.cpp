#include "controller.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

using namespace refmodel;

namespace {
const unsigned lane_test_type = 6;
}

LinkController::LinkController(Sim &sim_, Responder &model_, unsigned link_, double offset_ppm)
    : link(link_), sim(sim_), model(model_) {
    half_period_ps = 1e6 / 600.0 * (1.0 + offset_ppm * 1e-6);
    const char *wanted = getenv("TOP_LINK_LOG");
    log_words = wanted && unsigned(atoi(wanted)) == link;
}

void LinkController::error(const std::string &text) {
    char prefix[64];
    snprintf(prefix, sizeof prefix, "link %u at %.1f ns: ", link, sim.now / 1e3);
    errors.push_back(prefix + text);
}

void LinkController::start() {
    next_edge_ps = double(sim.now) + 1000.0 + 377.0 * link;
    sim.at(Time(std::llround(next_edge_ps)), [this] { edge(); });
}

void LinkController::reboot(Time stopped_for) {
    state = State::rebooting;
    reboot_started = sim.now;
    stopped_until = sim.now + stopped_for;
    outgoing.clear();
    ack_due = false;
    acks_waiting.clear();
    pending_nak = false;
    credit_valid = false;
    aligned = false;
    in_frame = false;
    skipping = false;
    forget_stream();
}

// transmit side

// The controller's clock is edge-aligned with its data, as the interface
// document gives for the links. A word starts on a rising edge with bit 0.
void LinkController::edge() {
    bool stopped = sim.now < clock_stopped_until;
    if ((state == State::rebooting || stopped) && bit_time == 0) {
        sim.top->link_rx_clk &= uint8_t(~(1u << link));
        sim.top->link_rx_data &= uint16_t(~(0xFFu << (8 * link)));
        clock_level = false;
        lane_generation++;
        lanes_sent = 0;
        Time resume = std::max(state == State::rebooting ? stopped_until : Time(0), clock_stopped_until);
        if (sim.now < resume) {
            next_edge_ps = double(resume);
            sim.at(resume, [this] { edge(); });
            return;
        }
        if (state == State::rebooting) {
            state = State::training;
            // The FPGA declares the link lost within 0.74 us of our clock
            // stopping, so after 2 us it sends nothing but training words
            // until its TRAIN_BASE
            if (sim.now - reboot_started >= 2 * microseconds && !restart_bits) {
                Restart restart;
                restart.at = sim.now;
                restart.reboot = true;
                restarts.push_back(restart);
                restart_words = true;
            }
        }
    }

    clock_level = !clock_level;
    if (bit_time == 0) word_out = next_word();
    unsigned lanes = 0;
    for (unsigned lane = 0; lane < 8; lane++) lanes |= ((word_out >> (4 * lane + bit_time)) & 1u) << lane;

    uint8_t clock_bit = uint8_t(1u << link);
    if (impaired()) {
        bool level = clock_level;
        uint64_t generation = lane_generation;
        sim.at(Time(std::llround(double(sim.now) + clock_lag_ps)), [this, level, clock_bit, generation] {
            if (generation != lane_generation) return;
            sim.top->link_rx_clk = level ? (sim.top->link_rx_clk | clock_bit) : (sim.top->link_rx_clk & ~clock_bit);
        });
    } else {
        sim.top->link_rx_clk = clock_level ? (sim.top->link_rx_clk | clock_bit) : (sim.top->link_rx_clk & ~clock_bit);
    }
    // a slipped lane sends the bit of the previous bit time
    unsigned late = (lanes & ~unsigned(slipped)) | (lanes_driven & slipped);
    lanes_driven = lanes;
    drive_lanes(late);
    bit_time = (bit_time + 1) % 4;

    next_edge_ps += half_period_ps;
    sim.at(Time(std::llround(next_edge_ps)), [this] { edge(); });
}

// With skew or a closure window the clock edge moves clock_lag_ps later and
// each lane changes on its own event, random from skew - window / 2 after
// the clock edge and the new bit from skew + window / 2. A lane that keeps
// its bit has no transition and stays clean.
bool LinkController::impaired() const {
    bool any = eye_window_ps > 0.0;
    for (double skew : skew_ps) any = any || skew != 0.0;
    return any;
}

void LinkController::drive_lanes(unsigned lanes) {
    uint16_t mask = uint16_t(0xFFu << (8 * link));
    if (!impaired()) {
        sim.top->link_rx_data = uint16_t((sim.top->link_rx_data & ~mask) | (lanes << (8 * link)));
        lanes_sent = lanes;
        return;
    }
    double edge_ps = double(sim.now) + clock_lag_ps;
    uint64_t generation = lane_generation;
    for (unsigned lane = 0; lane < 8; lane++) {
        unsigned bit = (lanes >> lane) & 1u;
        if (bit == ((lanes_sent >> lane) & 1u)) continue;
        uint16_t lane_bit = uint16_t(1u << (8 * link + lane));
        if (eye_window_ps > 0.0) {
            noise ^= noise << 13;
            noise ^= noise >> 7;
            noise ^= noise << 17;
            bool random = noise & 1;
            Time from = Time(std::llround(edge_ps + skew_ps[lane] - eye_window_ps / 2));
            sim.at(from, [this, generation, lane_bit, random] {
                if (generation != lane_generation) return;
                sim.top->link_rx_data = random ? (sim.top->link_rx_data | lane_bit) : (sim.top->link_rx_data & ~lane_bit);
            });
        }
        Time settled = Time(std::llround(edge_ps + skew_ps[lane] + eye_window_ps / 2));
        sim.at(settled, [this, generation, lane_bit, bit] {
            if (generation != lane_generation) return;
            sim.top->link_rx_data = bit ? (sim.top->link_rx_data | lane_bit) : (sim.top->link_rx_data & ~lane_bit);
        });
    }
    lanes_sent = lanes;
}

uint32_t LinkController::prbs_word(Prbs31 *lanes) {
    uint32_t word = 0;
    for (unsigned lane = 0; lane < 8; lane++)
        for (unsigned t = 0; t < 4; t++) word |= lanes[lane].next() << (4 * lane + t);
    return word;
}

void LinkController::queue_control(unsigned type, unsigned value) {
    outgoing.push_back(control_word(type, value & 0xFFF));
}

// The number to acknowledge now: everything delivered, or with late ACKs
// everything delivered at least ack_delay ago
unsigned LinkController::ack_point() {
    if (!ack_delay) return expected;
    while (!acks_waiting.empty() && acks_waiting.front().first + ack_delay <= sim.now) {
        ack_ready = acks_waiting.front().second;
        acks_waiting.pop_front();
    }
    return ack_ready;
}

uint32_t LinkController::next_word() {
    // In a lane test every data lane carries PRBS-31 from its seed
    if (state == State::test) {
        if (!prbs_sending) {
            prbs_sending = true;
            for (unsigned lane = 0; lane < 8; lane++) transmit_prbs[lane].seed(lane);
        }
        uint32_t word = prbs_word(transmit_prbs);
        prbs_words_sent++;
        for (unsigned lane = 0; lane < 8; lane++)
            if ((inverted >> lane) & 1) word ^= 0xFu << (4 * lane);
        if (bit_error_lane >= 0) {
            word ^= 1u << (4 * unsigned(bit_error_lane));
            bit_error_lane = -1;
            bit_errors_sent++;
        }
        return word;
    }

    // While idle we repeat ACK and CREDIT every 64 words, so a lost control
    // word cannot stall a link with nothing left to acknowledge
    // While held, the values sent last are repeated, as a controller with a
    // full buffer must, so that the link is not lost for want of control words
    if (outgoing.empty() && state == State::up && ++idle_words >= 64) {
        idle_words = 0;
        queue_control(control_ack, holding ? ack_sent : ack_point());
        queue_control(control_credit, holding && credit_valid ? credit_sent : expected + buffer_units);
    }
    if (outgoing.empty() && state == State::up) {
        unsigned point = ack_point();
        if (pending_nak) {
            pending_nak = false;
            naks_sent++;
            queue_control(control_nak, expected);
        } else if (!holding && (ack_delay ? point != ack_sent : ack_due)) {
            ack_due = false;
            queue_control(control_ack, point);
        } else if (!holding && (!credit_valid || credit_sent != ((expected + buffer_units) & 0xFFF))) {
            queue_control(control_credit, expected + buffer_units);
        }
    }
    if (outgoing.empty()) return state == State::up ? idle_word : training_word;

    if (control_gap) {
        control_gap = false;
        return state == State::up ? idle_word : training_word;
    }
    uint32_t word = outgoing.front();
    outgoing.pop_front();
    control_gap = true;
    uint64_t index = control_sent++;
    if (std::find(drop_control_at.begin(), drop_control_at.end(), index) != drop_control_at.end())
        return idle_word;
    if (std::find(corrupt_control_at.begin(), corrupt_control_at.end(), index) != corrupt_control_at.end())
        return word ^ 0x00000100u;

    unsigned type = 0;
    unsigned value = 0;
    decode_control_word(word, type, value);
    if (type == control_nak && naks_to_drop) {
        naks_to_drop--;
        naks_lost++;
        return idle_word;
    }
    // The window starts once the NAK's last bit is at the FPGA's pins. An
    // idle word that left before then was sent without the NAK, so it does
    // not count.
    if (type == control_nak) {
        nak_watch = NakWatch();
        nak_watch.armed = true;
        nak_watch.seq = value;
        nak_watch.sent_at = sim.now;
        nak_watch.from = sim.now + Time(std::llround(4 * half_period_ps + (impaired() ? clock_lag_ps : 0.0)));
    }
    last_control_at = sim.now;
    if (log_words) fprintf(stderr, "link %u %.1f ns: sends %08X\n", link, sim.now / 1e3, word);
    unsigned model_value = (value - seq_offset) & 0xFFF;
    if (type == control_ack && value != ack_sent) {
        ack_sent = value;
        ack_moved_at = sim.now;
        model.link_acknowledge(link, model_value);
        // planted fault: the model frees at the ACK word, as it once did
        if (plant_early_release) model.link_release_all(link);
    } else if (type == control_train_resume) {
        ack_sent = value;
        ack_moved_at = sim.now;
        model.link_acknowledge(link, model_value);
        if (plant_early_release) model.link_release_all(link);
    } else if (type == control_credit) {
        credit_sent = value;
        credit_valid = true;
        if (state == State::answering) state = State::up;
    }
    return word;
}

// receive side

void LinkController::observe() {
    bool level = (sim.top->link_tx_clk >> link) & 1;
    if (level == clock_seen) return;
    clock_seen = level;
    // The FPGA's transmit side was reset. Its first word back starts on this
    // edge, and a frame on the lanes at the stop is cut.
    if (sim.now - last_toggle > 10 * nanoseconds) {
        Restart restart;
        restart.at = sim.now;
        if (in_frame) {
            restart.cut_word = frame_words;
            restart.cut_size = frame_size;
        }
        restarts.push_back(restart);
        restart_bits = true;
        restart_words = false;
        restart_bit_count = 0;
        aligned = false;
        in_frame = false;
        skipping = false;
        forget_stream();
    }
    last_toggle = sim.now;
    unsigned lanes = (sim.top->link_tx_data >> (8 * link)) & 0xFF;
    if (lane_capture.size() < capture_limit) lane_capture.push_back({sim.now, lanes});
    receive_bit(lanes);
}

// Data and the forwarded clock leave the ODDRX2F together, so the values
// settled after a clock edge are the bit that edge carries.
void LinkController::receive_bit(unsigned lanes) {
    bool training_seen = true;
    for (unsigned lane = 0; lane < 8; lane++) {
        history[lane] = (history[lane] << 1) | ((lanes >> lane) & 1u);
        if ((history[lane] & 0xFF) != 0x88) training_seen = false;
    }
    bit_count++;
    bit_times[bit_count % 4] = sim.now;
    if (restart_bits && ++restart_bit_count % 4 == 0) check_restart_word(history_word());

    // The FPGA's PRBS lanes run alike enough to look like a training word on
    // every lane at times, so in a test the new phase must hold for four
    // words in a row. A reset of the FPGA's transmit side can move it.
    if (training_seen && !in_frame && (!aligned || bit_count % 4 != phase)) {
        unsigned seen_phase = unsigned(bit_count % 4);
        bool next_word = seen_phase == realign_phase && bit_count - realign_bit == 4;
        realign_run = next_word ? realign_run + 1 : 1;
        realign_phase = seen_phase;
        realign_bit = bit_count;
        if (state != State::test || realign_run >= 4) {
            aligned = true;
            phase = seen_phase;
        }
    }
    if (!aligned || bit_count % 4 != phase) return;
    word_started = bit_times[(bit_count + 1) % 4];
    receive_word(history_word());
}

// the word of the last four bits of every lane
uint32_t LinkController::history_word() const {
    uint32_t word = 0;
    for (unsigned lane = 0; lane < 8; lane++)
        for (unsigned t = 0; t < 4; t++) word |= ((history[lane] >> (3 - t)) & 1u) << (4 * lane + t);
    return word;
}

void LinkController::check_restart_word(uint32_t word) {
    Restart &restart = restarts.back();
    if (word == training_word) {
        restart.training_words++;
        return;
    }
    restart_bits = false;
    restart_words = false;
    unsigned type = 0;
    unsigned value = 0;
    if (decode_control_word(word, type, value) && type == control_train_base) {
        restart.clean = true;
        return;
    }
    char text[200];
    snprintf(text, sizeof text,
             "word 0x%08X after %u training words from the %s at %.1f ns, where only training words may come "
             "before TRAIN_BASE",
             word, restart.training_words, restart.reboot ? "end of our reboot" : "forwarded clock's return",
             restart.at / 1e3);
    error(text);
}

void LinkController::forget_stream() {
    nak_watch.armed = false;
    header_valid = false;
}

// A receiver that found a bad CRC drops words up to an idle word, so the
// FPGA owes one after every rewind and ahead of the frame it resends. Behind
// a NAK the idle word must leave after the NAK reached the FPGA. A rewind
// with no NAK in flight is a replay timeout, which can fire no earlier than
// 4,096 core_clk cycles after our last ACK that moved reached the FPGA.
// While dropping, every 0xD5 word with the NAK's seq is taken for the resend.
void LinkController::watch_resends(uint32_t word) {
    if (word == idle_word) {
        last_idle_at = word_started;
        return;
    }
    if ((word >> 24) != 0xD5 || (in_frame && !skipping)) return;
    unsigned seq = (word >> 12) & 0xFFF;
    bool behind_nak = nak_watch.armed;
    char text[200];
    if (nak_watch.armed && seq == nak_watch.seq && word_started >= nak_watch.from) {
        nak_watch.armed = false;
        nak_resends++;
        if (last_idle_at < nak_watch.from) {
            snprintf(text, sizeof text, "seq %u resent with no idle word since the NAK(%u) that left at %.1f ns", seq,
                     nak_watch.seq, nak_watch.sent_at / 1e3);
            error(text);
        }
    }
    if (skipping) {
        header_valid = false;
        return;
    }
    // a skip forward past units the controller acknowledged is no rewind
    if (header_valid && seq_before(seq, (header_seq + 1) % seq_modulus) && !behind_nak) {
        timeout_resends++;
        const double timeout_ps = 4096 * 1e6 / 93.75;
        Time from = ack_moved_at + Time(std::llround(4 * half_period_ps + timeout_ps));
        if (last_idle_at < from) {
            snprintf(text, sizeof text,
                     "seq %u resent after seq %u with no NAK of ours in flight, and no idle word since %.1f ns, the "
                     "earliest the replay timeout could fire",
                     seq, header_seq, from / 1e3);
            error(text);
        }
    }
    header_valid = true;
    header_seq = seq;
}

void LinkController::receive_word(uint32_t word) {
    words_total++;
    if (log_words && word != idle_word)
        fprintf(stderr, "link %u %.1f ns: %08X state %d\n", link, sim.now / 1e3, word, int(state));
    if (state == State::rebooting) return;
    if (restart_words) check_restart_word(word);
    if (word != idle_word && word != training_word) words_busy++;
    if (state == State::test) {
        receive_test_word(word);
        return;
    }
    watch_resends(word);

    // After a bad CRC the length cannot be trusted, so words are dropped
    // until an idle word, as the interface requires of a receiver
    if (skipping) {
        if (word == idle_word) skipping = false;
        return;
    }

    if (in_frame) {
        frame[frame_words++] = word;
        if (frame_words == 2) {
            unsigned length = word & 0x7F;
            frame_size = (length >= 1 && length <= 64) ? int(unit_frame_size(length)) : unit_frame_words;
        }
        if (frame_words == frame_size - 1) payload_end = sim.now + Time(std::llround(half_period_ps));
        if (frame_words >= 2 && frame_words == frame_size) {
            in_frame = false;
            receive_unit();
        }
        return;
    }

    if ((word >> 24) == 0xD5) {
        in_frame = true;
        frame.fill(0);
        frame[0] = word;
        frame_words = 1;
        frame_size = unit_frame_words;
        return;
    }

    if ((word >> 24) == 0xBC) {
        unsigned type = 0;
        unsigned value = 0;
        bool good = decode_control_word(word, type, value);
        if (good && type == lane_test_type) {
            lane_tests_seen++;
            // the FPGA holds the link from its first LANE_TEST, even one we lose
            if (!model.in_lane_test(link)) model.lane_test_start(link);
            // a planted fault: damaged on the lanes, so its CRC fails and it is
            // dropped like any other bad control word
            if (lane_test_corrupt) {
                lane_tests_ignored++;
                lane_test_corrupt = false;
                return;
            }
            if (value != 0) error("LANE_TEST with a value other than 0");
            if (state != State::up) {
                error("LANE_TEST while the link is not up");
                return;
            }
            enter_test();
            return;
        }
        if (!good) {
            char text[80];
            snprintf(text, sizeof text, "control word 0x%08X with a bad CRC-8", word);
            error(text);
            return;
        }
        if (type != control_train_base) {
            char text[80];
            snprintf(text, sizeof text, "control word type %u from the FPGA", type);
            error(text);
            return;
        }
        forget_stream();
        // TRAIN_BASE past our next expected number means units were freed
        // that we never delivered
        if (core_reset_pending) {
            core_reset_pending = false;
            seq_offset = kept;
        } else if (seq_before(kept, value)) {
            char text[96];
            snprintf(text, sizeof text, "TRAIN_BASE(%u) is past the kept next expected %u", value, kept);
            error(text);
        }
        // One answer per TRAIN_BASE burst: the FPGA repeats it every 256
        // words until our TRAIN_RESUME arrives
        if (state != State::rebooting && words_total - answered_at > 200) {
            answered_at = words_total;
            training_run = 0;
            trainings++;
            expected = kept;
            nak_sent = false;
            outgoing.clear();
            acks_waiting.clear();
            ack_ready = kept;
            queue_control(control_train_resume, kept);
            queue_control(control_credit, kept + buffer_units);
            state = State::answering;
        }
        return;
    }

    // Training words still in flight after our answer are normal. A run
    // longer than the FPGA's receive release (405 words) means it has started
    // over and needs our training words to align.
    training_run = word == training_word ? training_run + 1 : 0;
    if (word == training_word) {
        forget_stream();
        if (state == State::up && training_run >= 300) {
            state = State::training;
            outgoing.clear();
            ack_due = false;
            credit_valid = false;
        }
        return;
    }

    if (word != idle_word) {
        char text[64];
        snprintf(text, sizeof text, "unexpected word 0x%08X", word);
        error(text);
    }
}

// A LANE_TEST with a good CRC while up: no more control words or ACKs, our
// lanes go to PRBS-31 at the next word, and the FPGA's lanes are checked from
// its first PRBS word on
void LinkController::enter_test() {
    if (!model.in_lane_test(link)) model.lane_test_start(link);
    state = State::test;
    lane_tests_entered++;
    test_entered_at = sim.now;
    forget_stream();
    outgoing.clear();
    control_gap = false;
    ack_due = false;
    pending_nak = false;
    nak_sent = false;
    acks_waiting.clear();
    prbs_sending = false;
    prbs_seen = false;
    prbs_stopped = false;
}

// Training words end the test. We train as after a loss and answer the next
// TRAIN_BASE with our kept number.
void LinkController::end_test() {
    if (model.in_lane_test(link)) model.lane_test_end(link);
    state = State::training;
    lane_tests_ended++;
    test_ended_at = sim.now;
    prbs_sending = false;
    prbs_seen = false;
    prbs_stopped = false;
    outgoing.clear();
    ack_due = false;
    credit_valid = false;
}

// Lanes started from nearby seeds run much alike, so the FPGA's PRBS holds
// idle, training and 0xBC words now and then (the seeds give 276 training
// words in the first 200,000). A word ends the PRBS only when it is not the
// one predicted, and a training word then ends the test.
void LinkController::receive_test_word(uint32_t word) {
    unsigned type = 0;
    unsigned value = 0;
    if (!prbs_seen || prbs_stopped) {
        if (word == training_word) {
            end_test();
            return;
        }
        if (word == idle_word) return;
        if (!prbs_stopped && decode_control_word(word, type, value) && type == lane_test_type) {
            lane_tests_seen++;
            return;
        }
        if (prbs_stopped) {
            // a TRAIN_BASE ahead of the training words is ignored in test, and
            // counted, since the interface sends it only once the lanes align
            if (decode_control_word(word, type, value) && type == control_train_base) {
                early_train_bases++;
                return;
            }
            char text[80];
            snprintf(text, sizeof text, "word 0x%08X after the FPGA's PRBS ended", word);
            error(text);
            return;
        }
        // The FPGA's generators start from their seeds, so its first PRBS word
        // is known exactly
        prbs_seen = true;
        for (unsigned lane = 0; lane < 8; lane++) receive_prbs[lane].seed(lane);
        uint32_t expected = prbs_word(receive_prbs);
        prbs_words_checked++;
        if (word != expected) {
            char text[120];
            snprintf(text, sizeof text, "first word 0x%08X in the lane test, PRBS-31 from the seeds starts 0x%08X",
                     word, expected);
            error(text);
            prbs_stopped = true;
        }
        return;
    }
    uint32_t expected = prbs_word(receive_prbs);
    if (plant_prbs && prbs_words_checked == 100) expected ^= 1;
    if (word == expected) {
        prbs_words_checked++;
        return;
    }
    if (word == training_word || word == idle_word) {
        prbs_stopped = true;
        if (word == training_word) end_test();
        return;
    }
    prbs_words_checked++;
    for (unsigned lane = 0; lane < 8; lane++) {
        unsigned wrong = ((word ^ expected) >> (4 * lane)) & 0xF;
        prbs_errors[lane] += unsigned(__builtin_popcount(wrong));
    }
    char text[120];
    snprintf(text, sizeof text, "PRBS word 0x%08X from the FPGA, expected 0x%08X", word, expected);
    error(text);
}

void LinkController::receive_unit() {
    uint64_t index = units_seen++;
    // The mark is part of the unit the model checks, and a seq once seen
    // poisoned must carry it on every send
    DecodedUnit decoded = decode_unit_frame(frame);
    bool poisoned = decoded.unit.poisoned;
    if (decoded.crc_ok && poisoned) {
        poisoned_frames++;
        poisoned_qpn[decoded.seq] = decoded.unit.qpn;
        if (log_words) fprintf(stderr, "link %u %.1f ns: seq %u poisoned\n", link, sim.now / 1e3, decoded.seq);
    }
    if (decoded.crc_ok) {
        auto mark = marks_seen.find(decoded.seq);
        if (mark != marks_seen.end() && mark->second != poisoned && poisoned_qpn.count(decoded.seq)) {
            char text[96];
            snprintf(text, sizeof text, "seq %u sent again %s the poison mark", decoded.seq,
                     poisoned ? "with" : "without");
            error(text);
        }
        marks_seen[decoded.seq] = poisoned;
    }

    // A bad CRC that the model's armed link CRC fault accounts for is NAKed
    // as any bad frame, and is not an error
    if (!decoded.crc_ok && decoded.format_ok && !seq_before(decoded.seq, expected) && seq_offset == 0) {
        UnitCheck check = model.check_unit_frame(link, frame);
        if (check.crc_fault) {
            crc_faults_seen.push_back(decoded.seq);
            units_bad++;
            skipping = true;
            if (!nak_sent && state == State::up) {
                nak_sent = true;
                pending_nak = true;
            }
            return;
        }
    }

    if (!decoded.crc_ok || !decoded.format_ok) {
        units_bad++;
        skipping = true;
        char text[120];
        snprintf(text, sizeof text, "unit frame 0x%08X 0x%08X with a bad %s", frame[0], frame[1],
                 decoded.crc_ok ? "format" : "CRC");
        error(text);
        if (!nak_sent && state == State::up) {
            nak_sent = true;
            pending_nak = true;
        }
        return;
    }

    // A number we already delivered is compared with our own copy, because
    // the model may have freed it at our ACK. Anything newer is checked by
    // the model as sent, before any fault of ours.
    bool old = seq_before(decoded.seq, expected);
    if (old) {
        auto copy = delivered.find(decoded.seq);
        if (copy != delivered.end() && copy->second != frame) {
            char text[80];
            snprintf(text, sizeof text, "resend of seq %u differs from the delivered unit", decoded.seq);
            error(text);
        }
    } else {
        UnitFrame checked = frame;
    if (plant_unit) checked[2] ^= 0x00010000u;
        if (seq_offset != 0) checked = unit_frame(decoded.unit, (decoded.seq - seq_offset) & 0xFFF);
        UnitCheck check = model.check_unit_frame(link, checked);
        if (!check.ok) error("unit frame differs from the model: " + check.detail);
    }

    bool dropped = std::find(drop_at.begin(), drop_at.end(), index) != drop_at.end();
    bool corrupted = std::find(corrupt_at.begin(), corrupt_at.end(), index) != corrupt_at.end();
    if (dropped || state != State::up) return;
    if (corrupted) {
        units_bad++;
        if (!nak_sent) {
            nak_sent = true;
            pending_nak = true;
        }
        return;
    }

    if (decoded.seq == expected) {
        expected = (expected + 1) % seq_modulus;
        kept = expected;
        units_delivered++;
        nak_sent = false;
        ack_due = true;
        if (ack_delay) acks_waiting.push_back({sim.now, expected});
        delivered[decoded.seq] = frame;
        // a seq half the number space back belongs to an older unit
        marks_seen.erase((decoded.seq + seq_modulus / 2) % seq_modulus);
        poisoned_qpn.erase((decoded.seq + seq_modulus / 2) % seq_modulus);
        if (on_delivery) on_delivery(Delivery{link, decoded.seq, decoded.unit, payload_end});
        if (reboot_pending) {
            reboot(reboot_pending);
            reboot_pending = 0;
        }
    } else if (old) {
        units_old++;
        ack_due = true;
    } else if (!nak_sent) {
        nak_sent = true;
        pending_nak = true;
    }
}
