#include "cases_lane.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>

#include "cases.h"

using namespace refmodel;

namespace {

unsigned number(const std::string &text) { return unsigned(std::stoul(text, nullptr, 10)); }

// lane registers, word addresses
uint16_t lane_control(unsigned link) { return uint16_t(0x0200 + link); }
const uint16_t scan_dwell = 0x0202;
uint16_t lane_status(unsigned link) { return uint16_t(0x0204 + link); }
uint16_t lane_snapshot(unsigned link) { return uint16_t(0x0206 + link); }
uint16_t lane_delay(unsigned link, unsigned lane) { return uint16_t(0x0210 + 8 * link + lane); }
uint16_t lane_errors(unsigned link, unsigned lane) { return uint16_t(0x0220 + 8 * link + lane); }
uint16_t lane_words(unsigned link) { return uint16_t(0x0230 + link); }
uint16_t lane_map(unsigned link, unsigned lane, unsigned word) { return uint16_t(0x0240 + 32 * link + 4 * lane + word); }

const uint32_t control_test = 1u << 0;
const uint32_t control_scan = 1u << 1;
const uint32_t status_waiting = 1u << 0;
const uint32_t status_counting = 1u << 1;
const uint32_t status_abandoned = 1u << 2;
const uint32_t status_scan_busy = 1u << 3;
const uint32_t status_scan_done = 1u << 4;
const uint32_t status_stale = 1u << 31;

const unsigned preset_tap = 11;
const unsigned tap_count = 128;
const double tap_ps = 2700.0 / 59.0;

// link statistics, 8 a link from 106, then poisoned units and losses for
// want of control words
unsigned link_event(unsigned link, unsigned offset) { return 106 + 8 * link + offset; }
unsigned poisoned_event(unsigned link) { return 122 + link; }
unsigned starved_event(unsigned link) { return 124 + link; }

}  // namespace

// Verilator names of the hooks listed in top.vlt
#define ROOT bench.sim.root
#define LINK_CORE(l, name)                                                                              \
    ((l) ? ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__link__BRA__1__KET____DOT__core__DOT__##name \
         : ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__link__BRA__0__KET____DOT__core__DOT__##name)
#define LINK_RX(l, name)                                                                                   \
    ((l) ? ROOT->nvmeof_top__DOT__queues_and_links__DOT__link__BRA__1__KET____DOT__receive__DOT__##name \
         : ROOT->nvmeof_top__DOT__queues_and_links__DOT__link__BRA__0__KET____DOT__receive__DOT__##name)

// Each lane's DELAYF tap as its controls set it: the preset while LOADN is
// low, and one tap per fall of MOVE, more delay with DIRECTION 0. The model
// keeps its tap in a process of its own, so the bench follows the pins.
unsigned LaneCommands::delay_tap(unsigned link, unsigned lane) const { return watch[link].cell_taps[lane]; }

void LaneCommands::follow_cells(unsigned link) {
    Watch &state = watch[link];
    unsigned loadn = LINK_RX(link, delay_loadn);
    unsigned move = LINK_RX(link, delay_move);
    unsigned direction = LINK_RX(link, delay_direction);
    unsigned falling = state.last_move & ~move;
    state.last_move = move;
    for (unsigned lane = 0; lane < 8; lane++) {
        unsigned &tap = state.cell_taps[lane];
        if (!((loadn >> lane) & 1)) tap = preset_tap;
        else if (((falling >> lane) & 1) && !((direction >> lane) & 1) && tap < tap_count - 1) tap++;
        else if (((falling >> lane) & 1) && ((direction >> lane) & 1) && tap > 0) tap--;
    }
}

LaneCommands::LaneCommands(TopBench &bench_, CaseRunner &runner_) : bench(bench_), runner(runner_) {
    for (auto &link : delay_offset)
        for (int &offset : link) offset = 0;
    for (auto &link : map)
        for (auto &lane : link)
            for (uint32_t &word : lane) word = 0;
    bench.sim.watch([this] {
        observe(0);
        observe(1);
    });
}

bool LaneCommands::handles(const std::string &command) const { return command == "lane"; }

bool LaneCommands::run(const std::string &command, const Words &words) {
    if (command == "lane") return command_lane(words);
    return fail("unknown command " + command);
}

bool LaneCommands::fail(const std::string &text) { return runner.fail(text); }

// The receive domain must take no word into its FIFO, and link_core none out
// of it, from test_active until the controller sends its first control word
// after the test. Writes are counted from 50 ns after test_active, which
// covers its synchronizer into the word clock, and reads from 200 ns, by
// when link_core has drained what was written before.
void LaneCommands::observe(unsigned link) {
    Watch &state = watch[link];
    follow_cells(link);
    LinkController &controller = *bench.links[link];
    bool active = LINK_CORE(link, test_active) & 1;
    if (active && !state.test_active) {
        state.active_since = bench.sim.now;
        state.window_open = true;
        state.tests++;
    }
    state.test_active = active;
    if (state.window_open && !active && controller.lane_tests_ended && controller.test_ended_at >= state.active_since &&
        controller.last_control_at > controller.test_ended_at)
        state.window_open = false;
    bool plant = bench.plant == "lane_gate";

    bool core_clock = ROOT->nvmeof_top__DOT__core_clk & 1;
    // words still in the FIFO when the gate closes may be drained and dropped
    bool drained = bench.sim.now > state.active_since + 200 * nanoseconds;
    if (core_clock && !state.core_clk && ((state.window_open && drained) || plant)) {
        bool taken = (LINK_CORE(link, rx_rd_en) & 1) && !(LINK_CORE(link, rx_rd_empty) & 1);
        if (taken) state.gated_reads++;
    }
    state.core_clk = core_clock;

    bool sclk = LINK_RX(link, sclk) & 1;
    if (sclk && !state.sclk) {
        bool written = LINK_RX(link, words__DOT__fifo_write) & 1;
        if (written && ((state.window_open && bench.sim.now > state.active_since + 50 * nanoseconds) || plant))
            state.gated_writes++;
        // at each alignment every lane's delay cell must sit at its target,
        // and no cell may move while the link is up
        bool up = (ROOT->nvmeof_top__DOT__link_up >> link) & 1;
        for (unsigned lane = 0; lane < 8 && up && state.alignments; lane++) {
            unsigned tap = delay_tap(link, lane);
            if (tap == state.taps[lane] || state.moved_while_up) continue;
            state.moved_while_up++;
            char text[120];
            snprintf(text, sizeof text, "link %u lane %u delay cell moved from tap %u to %u while the link was up", link,
                     lane, state.taps[lane], tap);
            bench.error(text);
        }
        bool aligned = LINK_RX(link, rx_aligned) & 1;
        if (aligned && !state.aligned) {
            state.alignments++;
            std::string wrong;
            for (unsigned lane = 0; lane < 8; lane++) {
                unsigned tap = delay_tap(link, lane);
                state.taps[lane] = tap;
                if (bench.plant == "lane_restore" && lane == 0) tap++;
                if (int(tap) == target_tap(link, lane)) continue;
                char text[48];
                snprintf(text, sizeof text, " lane %u at tap %u, target %d", lane, tap, target_tap(link, lane));
                wrong += text;
            }
            if (!wrong.empty()) {
                state.misplaced_alignments++;
                char text[64];
                snprintf(text, sizeof text, "link %u aligned at %.3f us with", link, bench.sim.now / 1e6);
                if (state.misplaced.empty()) state.misplaced = text + wrong;
            }
        }
        state.aligned = aligned;
    }
}

int LaneCommands::target_tap(unsigned link, unsigned lane) const {
    return std::min(127, std::max(0, int(preset_tap) + delay_offset[link][lane]));
}

// lane <l> ...
//   start [expect counting|waiting|abandoned] [within <us>]
//   stop [down <us>]                       TEST cleared, then the link retrains
//   snapshot [stale]                        counts, locks and flags of link l
//   counts <e0> ... <e7> [words <least>]    the last snapshot's error counts
//   status <mask hex> <value hex>           LANE_STATUS now
//   skew <lane> <ps>, eye <ps>, slip <lane> on|off, invert <lane> on|off,
//   bit_error <lane>, corrupt_first, stop_clock <us>   controller faults
//   delay <lane> <offset>                   LANE_DELAY, signed taps
//   scan [dwell <words>] [within <us>]      a scan to SCAN_DONE, then its map
//   map                                     the map against the planted eyes
//   centres [lane <k>]                      each lane's eye centre written
//   down <us>                               the link must stay down
//   counters mark | counters <lost> <trained> <starved> <crc>   deltas
//   reset core|clock|mgmt [hold <us>]       a reset during a scan
//   gate                                    nothing taken while gated
bool LaneCommands::command_lane(const Words &words) {
    unsigned link = number(words.at(0));
    if (link > 1) return fail("no link " + words.at(0));
    const std::string what = words.at(1);
    Words rest(words.begin() + 2, words.end());
    LinkController &controller = *bench.links[link];

    if (what == "start") return start_test(link, rest);
    if (what == "stop") return stop_test(link, rest);
    if (what == "snapshot") return snapshot(link, runner.flag(rest, "stale"));
    if (what == "counts") return check_counts(link, rest);
    if (what == "status") return check_status(link, rest);
    if (what == "scan") return scan(link, rest);
    if (what == "map") return check_map(link, rest);
    if (what == "centres") return write_centres(link, rest);
    if (what == "reset") return reset_during_scan(link, rest);
    if (what == "skew") {
        controller.set_skew(number(rest.at(0)), std::stod(rest.at(1)));
        return true;
    }
    if (what == "eye") {
        controller.set_eye_window(std::stod(rest.at(0)));
        return true;
    }
    if (what == "slip") {
        controller.slip(number(rest.at(0)), rest.at(1) == "on");
        return true;
    }
    if (what == "invert") {
        controller.invert_lane(number(rest.at(0)), rest.at(1) == "on");
        return true;
    }
    if (what == "bit_error") {
        controller.plant_bit_error(number(rest.at(0)));
        return true;
    }
    if (what == "corrupt_first") {
        controller.corrupt_first_lane_test();
        return true;
    }
    if (what == "stop_clock") {
        controller.stop_clock(Time(std::stod(rest.at(0)) * microseconds));
        return true;
    }
    if (what == "delay") {
        unsigned lane = number(rest.at(0));
        int offset = std::stoi(rest.at(1));
        delay_offset[link][lane] = offset;
        bench.management.write(lane_delay(link, lane), uint32_t(offset) & 0xFF);
        uint32_t seen = bench.management.read(lane_delay(link, lane)) & 0xFF;
        if (seen != (uint32_t(offset) & 0xFF)) {
            char text[96];
            snprintf(text, sizeof text, "LANE_DELAY(%u,%u) reads 0x%02X after 0x%02X was written", link, lane, seen,
                     uint32_t(offset) & 0xFF);
            return fail(text);
        }
        return true;
    }
    if (what == "down") {
        Time limit = bench.sim.now + Time(std::stod(rest.at(0)) * microseconds);
        bool came_up = bench.sim.run_until(limit, [this, link] {
            return ((ROOT->nvmeof_top__DOT__link_up >> link) & 1) && bench.links[link]->up();
        });
        char text[96];
        snprintf(text, sizeof text, "link %u %s for %s us", link, came_up ? "came up" : "stayed down",
                 rest.at(0).c_str());
        runner.notes.push_back(text);
        if (came_up) return fail(text);
        return true;
    }
    if (what == "gate") {
        close_window(link);
        const Watch &state = watch[link];
        char text[200];
        snprintf(text, sizeof text,
                 "link %u: %llu tests seen, %llu words written to the receive FIFO and %llu taken by link_core while "
                 "gated",
                 link, (unsigned long long)state.tests, (unsigned long long)state.gated_writes,
                 (unsigned long long)state.gated_reads);
        runner.notes.push_back(text);
        if (state.tests == 0 || state.gated_writes || state.gated_reads) return fail(text);
        if (state.misplaced_alignments) return fail(state.misplaced);
        return true;
    }
    if (what == "aligned") {
        // aligned <least>: alignments since the last check, each with every
        // cell at its target
        Watch &state = watch[link];
        uint64_t count = state.alignments - state.alignments_checked;
        state.alignments_checked = state.alignments;
        char text[120];
        snprintf(text, sizeof text, "link %u: %llu alignments since the last check, %llu with a cell off its target", link,
                 (unsigned long long)count, (unsigned long long)state.misplaced_alignments);
        runner.notes.push_back(text);
        if (state.misplaced_alignments) return fail(state.misplaced);
        if (count < number(rest.at(0))) return fail(text);
        return true;
    }
    if (what == "counters") {
        unsigned indices[4] = {link_event(link, 6), link_event(link, 7), starved_event(link), link_event(link, 3)};
        if (rest.at(0) == "mark") {
            for (unsigned i = 0; i < 4; i++) statistics_base[link][i] = bench.management.statistic(indices[i]);
            base_taken = true;
            return true;
        }
        if (!base_taken) return fail("lane counters need a mark first");
        static const char *names[4] = {"declared lost", "trained", "lost for want of control words",
                                       "control word CRC errors"};
        bool good = true;
        std::string seen = "link " + std::to_string(link) + " since the mark:";
        for (unsigned i = 0; i < 4; i++) {
            long delta = long(bench.management.statistic(indices[i])) - long(statistics_base[link][i]);
            if (bench.plant == "lane_counters" && i == 1) delta++;
            seen += " " + std::string(names[i]) + " " + std::to_string(delta);
            if (i >= rest.size() || rest[i] == "-") continue;
            if (delta != std::stol(rest[i])) {
                char text[120];
                snprintf(text, sizeof text, "link %u %s: %ld since the mark, expected %s", link, names[i], delta,
                         rest[i].c_str());
                good = fail(text);
            }
        }
        runner.notes.push_back(seen);
        return good;
    }
    return fail("unknown lane action " + what);
}

void LaneCommands::close_window(unsigned link) {
    Watch &state = watch[link];
    if (state.window_open && !state.test_active) state.window_open = false;
}

bool LaneCommands::start_test(unsigned link, const Words &words) {
    LinkController &controller = *bench.links[link];
    controller.plant_prbs = bench.plant == "prbs";
    std::string expect = "counting";
    std::string value;
    if (runner.option(words, "expect", value)) expect = value;
    double within_us = 60.0;
    if (runner.option(words, "within", value)) within_us = std::stod(value);
    uint64_t entered = controller.lane_tests_entered;
    uint64_t ended = controller.lane_tests_ended;

    control_written[link] |= control_test;
    bench.management.write(lane_control(link), control_written[link]);
    Time limit = bench.sim.now + Time(within_us * microseconds);

    if (expect == "counting") {
        if (!bench.sim.run_until(limit, [&controller] { return controller.fpga_prbs_seen(); }))
            return fail("link " + std::to_string(link) + ": the FPGA never switched its lanes to PRBS-31");
        bench.sim.run_for(2 * microseconds);
        uint32_t status = bench.management.read(lane_status(link));
        char text[160];
        snprintf(text, sizeof text,
                 "link %u lane test counting: LANE_STATUS 0x%08X, %llu LANE_TEST words seen by the controller, "
                 "%llu ignored",
                 link, status, (unsigned long long)controller.lane_tests_seen,
                 (unsigned long long)controller.lane_tests_ignored);
        runner.notes.push_back(text);
        if ((status & (status_waiting | status_counting | status_abandoned)) != status_counting) return fail(text);
        if (controller.lane_tests_entered != entered + 1) return fail("the controller entered its test more than once");
        // with the first LANE_TEST lost, the test must start on a repeat
        if (runner.flag(words, "repeat") && (controller.lane_tests_ignored != 1 || controller.lane_tests_seen < 2))
            return fail("the test did not start on a repeated LANE_TEST");
        other_delivered[link] = bench.links[1 - link]->units_delivered;
        early_bases[link] = controller.early_train_bases;
        return true;
    }
    if (expect == "waiting") {
        bench.sim.run_for(Time(within_us * microseconds));
        uint32_t status = bench.management.read(lane_status(link));
        if ((status & 7) != status_waiting) {
            char text[96];
            snprintf(text, sizeof text, "link %u: LANE_STATUS 0x%08X, expected WAITING", link, status);
            return fail(text);
        }
        return true;
    }
    if (expect == "abandoned") {
        // the test must give up and the link retrain without the controller's
        // lanes ever locking
        if (!bench.sim.run_until(limit, [&controller, ended] { return controller.lane_tests_ended > ended; }))
            return fail("link " + std::to_string(link) + ": the abandoned test never sent training words");
        if (!bench.wait_links(bench.sim.now + 60 * microseconds)) return false;
        uint32_t status = bench.management.read(lane_status(link));
        if ((status & 7) != status_abandoned) {
            char text[96];
            snprintf(text, sizeof text, "link %u: LANE_STATUS 0x%08X, expected ABANDONED", link, status);
            return fail(text);
        }
        return true;
    }
    return fail("start expects counting, waiting or abandoned");
}

// TEST cleared: the FPGA sends training words, the controller leaves its test
// on them and the link trains as after a loss
bool LaneCommands::stop_test(unsigned link, const Words &words) {
    LinkController &controller = *bench.links[link];
    control_written[link] &= ~control_test;
    bench.management.write(lane_control(link), control_written[link]);
    std::string value;
    if (runner.option(words, "down", value)) {
        Words down = {std::to_string(link), "down", value};
        return command_lane(down);
    }
    if (!bench.sim.run_until(bench.sim.now + 40 * microseconds, [&controller] { return !controller.in_test(); }))
        return fail("link " + std::to_string(link) + ": the controller never saw training words after the test");
    if (runner.flag(words, "clean") && (controller.prbs_words_checked == 0 || controller.errors.size()))
        return fail("link " + std::to_string(link) + ": no clean PRBS from the FPGA in the test");
    char text[200];
    snprintf(text, sizeof text, "link %u test: %llu PRBS words sent by the controller, %llu checked from the FPGA, "
             "%llu units delivered on link %u meanwhile, %llu TRAIN_BASE ahead of the training words", link,
             (unsigned long long)controller.prbs_words_sent, (unsigned long long)controller.prbs_words_checked,
             (unsigned long long)(bench.links[1 - link]->units_delivered - other_delivered[link]), 1 - link,
             (unsigned long long)(controller.early_train_bases - early_bases[link]));
    runner.notes.push_back(text);
    // with "strict" the FPGA must send training words before any TRAIN_BASE
    if (runner.flag(words, "strict") && controller.early_train_bases != early_bases[link]) return fail(text);
    if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
    uint32_t status = bench.management.read(lane_status(link));
    if (status & (status_waiting | status_counting | status_abandoned)) {
        char text[96];
        snprintf(text, sizeof text, "link %u: LANE_STATUS 0x%08X after the test ended", link, status);
        return fail(text);
    }
    return true;
}

// A snapshot is taken by a write and is done once BUSY reads 0, which it
// must within 64 mgmt_clk cycles, less than one SPI frame
bool LaneCommands::snapshot(unsigned link, bool stale_expected) {
    bench.management.write(lane_snapshot(link), 1);
    uint32_t flags = bench.management.read(lane_snapshot(link));
    if (flags & 1) return fail("LANE_SNAPSHOT still busy one SPI frame after the write");
    Snapshot before = last[link];
    Snapshot &taken = last[link];
    taken.stale = (flags >> 1) & 1;
    if (bench.plant == "lane_stale") taken.stale = !taken.stale;
    taken.status = bench.management.read(lane_status(link));
    for (unsigned lane = 0; lane < 8; lane++) taken.errors[lane] = bench.management.read(lane_errors(link, lane));
    taken.words = bench.management.read(lane_words(link));
    taken.taken = bench.sim.now;
    char text[200];
    snprintf(text, sizeof text,
             "link %u snapshot: LANE_STATUS 0x%08X, errors %u %u %u %u %u %u %u %u, words %u%s", link, taken.status,
             taken.errors[0], taken.errors[1], taken.errors[2], taken.errors[3], taken.errors[4], taken.errors[5],
             taken.errors[6], taken.errors[7], taken.words, taken.stale ? ", stale" : "");
    runner.notes.push_back(text);
    bool status_stale_bit = taken.status & status_stale;
    if (taken.stale != stale_expected || status_stale_bit != stale_expected)
        return fail(std::string(stale_expected ? "snapshot not stale: " : "snapshot stale: ") + text);
    // a stale snapshot keeps the values of the last one that completed
    bool same = taken.words == before.words && (taken.status & 0xFF18) == (before.status & 0xFF18);
    for (unsigned lane = 0; lane < 8; lane++) same = same && taken.errors[lane] == before.errors[lane];
    if (stale_expected && !same) return fail("a stale snapshot changed the counts of the last one");
    return true;
}

// counts <e0> .. <e7> [words <least>] [locked <hex>]
bool LaneCommands::check_counts(unsigned link, const Words &words) {
    const Snapshot &taken = last[link];
    bool good = true;
    for (unsigned lane = 0; lane < 8; lane++) {
        uint32_t expected = uint32_t(std::stoul(words.at(lane), nullptr, 0));
        uint32_t seen = taken.errors[lane];
        if (bench.plant == "lane_count" && lane == 0) seen++;
        if (seen == expected) continue;
        char text[96];
        snprintf(text, sizeof text, "LANE_ERRORS(%u,%u) reads %u, expected %u", link, lane, seen, expected);
        good = fail(text);
    }
    std::string value;
    if (runner.option(words, "words", value) && taken.words < std::stoul(value)) {
        char text[96];
        snprintf(text, sizeof text, "LANE_WORDS(%u) reads %u, expected at least %s", link, taken.words, value.c_str());
        good = fail(text);
    }
    uint32_t locked = 0xFF;
    if (runner.option(words, "locked", value)) locked = uint32_t(std::stoul(value, nullptr, 16));
    if (((taken.status >> 8) & 0xFF) != locked) {
        char text[96];
        snprintf(text, sizeof text, "LANE_STATUS(%u) LOCKED 0x%02X, expected 0x%02X", link, (taken.status >> 8) & 0xFF,
                 locked);
        good = fail(text);
    }
    return good;
}

bool LaneCommands::check_status(unsigned link, const Words &words) {
    uint32_t mask = uint32_t(std::stoul(words.at(0), nullptr, 16));
    uint32_t expected = uint32_t(std::stoul(words.at(1), nullptr, 16));
    uint32_t status = bench.management.read(lane_status(link));
    if ((status & mask) == expected) return true;
    char text[120];
    snprintf(text, sizeof text, "LANE_STATUS(%u) reads 0x%08X, expected 0x%08X under mask 0x%08X", link, status,
             expected, mask);
    return fail(text);
}

// scan [dwell <words>] [within <us>]: SCAN written while counting, then
// snapshots until SCAN_DONE, and the map read
bool LaneCommands::scan(unsigned link, const Words &words) {
    std::string value;
    if (runner.option(words, "dwell", value)) {
        bench.management.write(scan_dwell, uint32_t(std::stoul(value)));
        if (bench.management.read(scan_dwell) != uint32_t(std::stoul(value))) return fail("SCAN_DWELL does not read back");
    }
    double within_us = 1000.0;
    if (runner.option(words, "within", value)) within_us = std::stod(value);
    Time started = bench.sim.now;
    if (!runner.flag(words, "wait")) {
        bench.management.write(lane_control(link), control_written[link] | control_scan);
        uint32_t control = bench.management.read(lane_control(link));
        if (!(control & control_scan)) return fail("LANE_CONTROL SCAN reads 0 just after the scan started");
        if (runner.flag(words, "nowait")) return true;
    }

    Time limit = bench.sim.now + Time(within_us * microseconds);
    bool done = false;
    while (bench.sim.now < limit && !done) {
        bench.sim.run_for(10 * microseconds);
        bench.management.write(lane_snapshot(link), 1);
        bench.sim.run_for(3 * microseconds);
        uint32_t status = bench.management.read(lane_status(link));
        done = (status & status_scan_done) && !(status & status_scan_busy);
    }
    char text[120];
    snprintf(text, sizeof text, "link %u scan: done after %.1f us", link, (bench.sim.now - started) / 1e6);
    runner.notes.push_back(text);
    if (!done) return fail("link " + std::to_string(link) + ": the scan did not finish");
    if (bench.management.read(lane_control(link)) & control_scan) return fail("LANE_CONTROL SCAN still 1 after SCAN_DONE");
    return read_map(link);
}

bool LaneCommands::read_map(unsigned link) {
    for (unsigned lane = 0; lane < 8; lane++) {
        std::string row;
        for (unsigned word = 0; word < 4; word++) {
            map[link][lane][word] = bench.management.read(lane_map(link, lane, word));
            for (unsigned bit = 0; bit < 32; bit++) row += ((map[link][lane][word] >> bit) & 1) ? '#' : '.';
        }
        char text[200];
        snprintf(text, sizeof text, "link %u lane %u map: %s", link, lane, row.c_str());
        runner.notes.push_back(text);
    }
    map_read[link] = true;
    return true;
}

// Each tap where the planted skew and closure window put a lane's sample
// within half the window of a transition must show errors, and every other
// tap none, except within one tap of an edge
bool LaneCommands::check_map(unsigned link, const Words &) {
    if (!map_read[link]) return fail("no map read for the link");
    const LinkController &controller = *bench.links[link];
    double bit_ps = controller.bit_time_ps();
    double half_window = controller.eye_window() / 2;
    bool good = true;
    for (unsigned lane = 0; lane < 8; lane++) {
        auto predicted = [&](int tap) {
            double position = std::fmod(controller.lane_skew(lane) + tap * tap_ps, bit_ps);
            if (position < 0) position += bit_ps;
            return position <= half_window || position >= bit_ps - half_window;
        };
        unsigned wrong = 0;
        std::string taps;
        for (unsigned tap = 0; tap < tap_count; tap++) {
            bool seen = (map[link][lane][tap / 32] >> (tap % 32)) & 1;
            if (bench.plant == "lane_map" && lane == 3 && tap == 64) seen = !seen;
            bool expected = predicted(int(tap));
            bool near_edge = false;
            for (int step = -1; step <= 1; step += 2)
                if (int(tap) + step >= 0 && int(tap) + step < int(tap_count) && predicted(int(tap) + step) != expected)
                    near_edge = true;
            if (seen == expected || near_edge) continue;
            wrong++;
            taps += " " + std::to_string(tap);
        }
        if (wrong) {
            char text[200];
            snprintf(text, sizeof text, "link %u lane %u (skew %.0f ps): %u taps of the map differ from the planted eye:%s",
                     link, lane, controller.lane_skew(lane), wrong, taps.substr(0, 120).c_str());
            good = fail(text);
        }
    }
    if (good) runner.notes.push_back("link " + std::to_string(link) + ": every lane's eye edges within one tap of the planted skew");
    return good;
}

// Each lane's offset from the map: the centre of the clean run bounded by
// errors on both sides that lies nearest the preset, as firmware would pick
// it. With "lane <k>" only that lane is written.
bool LaneCommands::write_centres(unsigned link, const Words &words) {
    if (!map_read[link]) return fail("no map read for the link");
    std::string value;
    int only = runner.option(words, "lane", value) ? int(number(value)) : -1;
    std::string written = "link " + std::to_string(link) + " centres written:";
    for (unsigned lane = 0; lane < 8; lane++) {
        if (only >= 0 && int(lane) != only) continue;
        auto bad = [&](int tap) { return (map[link][lane][tap / 32] >> (tap % 32)) & 1; };
        int best = -1;
        int best_distance = 1000;
        int start = -1;
        for (int tap = 0; tap <= int(tap_count); tap++) {
            bool clean = tap < int(tap_count) && !bad(tap);
            if (clean && start < 0) start = tap;
            if (clean || start < 0) continue;
            // a run touching either end of the cell is not a whole eye
            if (start > 0 && tap < int(tap_count)) {
                int centre = (start + tap - 1) / 2;
                int distance = std::abs(centre - int(preset_tap));
                if (distance < best_distance) {
                    best = centre;
                    best_distance = distance;
                }
            }
            start = -1;
        }
        if (best < 0) return fail("link " + std::to_string(link) + " lane " + std::to_string(lane) + ": no whole eye in the map");
        int offset = best - int(preset_tap);
        Words delay = {std::to_string(link), "delay", std::to_string(lane), std::to_string(offset)};
        if (!command_lane(delay)) return false;
        written += " " + std::to_string(lane) + ":" + std::to_string(offset);
    }
    runner.notes.push_back(written);
    return true;
}

// reset core|clock|mgmt [hold <us>] during a running scan. The scan is
// started with a long dwell, the reset comes once SCAN_BUSY is seen, and a
// lane register is read in the first mgmt_clk cycle the reset allows.
bool LaneCommands::reset_during_scan(unsigned link, const Words &words) {
    const std::string what = words.at(0);
    std::string value;
    double hold_us = runner.option(words, "hold", value) ? std::stod(value) : 3.0;
    Time hold = Time(hold_us * microseconds);
    LinkController &controller = *bench.links[link];
    uint64_t alignments = watch[link].alignments;

    bench.management.write(lane_snapshot(link), 1);
    bench.sim.run_for(3 * microseconds);
    uint32_t status = bench.management.read(lane_status(link));
    if (!(status & status_scan_busy)) {
        char text[96];
        snprintf(text, sizeof text, "link %u: LANE_STATUS 0x%08X, no scan running before the reset", link, status);
        return fail(text);
    }

    if (what == "core") {
        for (auto &each : bench.links) each->core_reset_pending = true;
        bench.ignore_responses_until = bench.sim.now + hold + 20 * microseconds;
        for (unsigned port = 0; port < 8; port++) bench.forget_frames(port);
        bench.rebuild_at_core_release();
        uint32_t control = bench.management.read(reg::control);
        bench.management.write(reg::control, control | (1u << 10));
        bench.sim.run_for(hold);
        bench.management.write(reg::control, control & ~(1u << 10));
        // a lane register read in the first core_clk cycle after the release
        if (!read_after_release(link, [this] { return ROOT->nvmeof_top__DOT__core_rst_n & 1; }, "core reset"))
            return false;
        bench.sim.run_for(50 * microseconds);
    } else if (what == "clock") {
        controller.stop_clock(hold);
        if (!read_after_release(link, [this, link] { return LINK_CORE(link, rx_enable) & 1; }, "link clock loss"))
            return false;
    } else if (what == "mgmt") {
        ROOT->nvmeof_top__DOT__mgmt_reset__DOT__stages = 7;
        if (!bench.sim.run_until(bench.sim.now + 100 * nanoseconds, [this] { return !(ROOT->nvmeof_top__DOT__mgmt_rst_n & 1); }))
            return fail("management reset not asserted");
        if (!read_after_release(link, [this] { return ROOT->nvmeof_top__DOT__mgmt_rst_n & 1; }, "management reset"))
            return false;
        // software releases the PHYs and the controllers again
        bench.management.write(reg::control, 0x3800);
    } else {
        return fail("reset core, clock or mgmt");
    }

    // the lanes align again with every cell back at its target (checked at
    // each alignment by the watcher)
    if (what != "mgmt" && !bench.sim.run_until(bench.sim.now + 80 * microseconds,
                                               [this, link, alignments] { return watch[link].alignments > alignments; }))
        return fail("link " + std::to_string(link) + ": lanes never aligned again after the " + what + " reset");
    if (watch[link].misplaced_alignments) return fail(watch[link].misplaced);
    char text[96];
    snprintf(text, sizeof text, "link %u: %llu alignments so far, every lane at its target", link,
             (unsigned long long)watch[link].alignments);
    runner.notes.push_back(text);
    return true;
}

// Waits for the release and starts a read of LANE_DELAY(l,0) at once, then
// LANE_CONTROL; both hold configuration and must read as written
bool LaneCommands::read_after_release(unsigned link, const std::function<bool()> &released, const std::string &what) {
    // the core's release follows the end of the SPI frame that clears the
    // reset bit by a few cycles, so it may already be under way
    if (what != "core reset" && !bench.sim.run_until(bench.sim.now + 200 * microseconds, [&released] { return !released(); }))
        return fail(what + " never took effect");
    if (!bench.sim.run_until(bench.sim.now + 200 * microseconds, released)) return fail(what + " never ended");
    uint32_t delay = bench.management.read(lane_delay(link, 0)) & 0xFF;
    uint32_t control = bench.management.read(lane_control(link)) & control_test;
    char text[160];
    snprintf(text, sizeof text, "first access after the %s: LANE_DELAY(%u,0) 0x%02X, LANE_CONTROL TEST %u", what.c_str(),
             link, delay, control);
    runner.notes.push_back(text);
    if (delay != (uint32_t(delay_offset[link][0]) & 0xFF) || control != (control_written[link] & control_test))
        return fail(text);
    return true;
}
