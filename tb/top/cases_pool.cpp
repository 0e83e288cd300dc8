#include "cases_pool.h"

#include <algorithm>
#include <cstdio>
#include <set>

#include "cases.h"

using namespace refmodel;

namespace {

uint64_t hex_number(const std::string &text) { return std::stoull(text, nullptr, 16); }
unsigned number(const std::string &text) { return unsigned(std::stoul(text, nullptr, 10)); }

}  // namespace

// Verilator names of the pool hooks listed in top.vlt
#define ROOT bench.sim.root
#define LISTS(name) ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__##name

bool PoolCommands::handles(const std::string &command) const {
    static const std::set<std::string> names = {"adjacent", "fill",  "held",  "pool",
                                                "waits",    "fresh", "prefetch", "lockstep"};
    return names.count(command) != 0;
}

bool PoolCommands::run(const std::string &command, const Words &words) {
    if (command == "adjacent") return command_adjacent(words);
    if (command == "fill") return command_fill(words);
    if (command == "held") return command_held(words);
    if (command == "pool") return command_pool(words);
    if (command == "waits") return command_waits(words);
    if (command == "lockstep") return command_lockstep(words);
    if (command == "fresh") return command_fresh(words);
    if (command == "prefetch") return command_prefetch(words);
    return fail("unknown command " + command);
}

bool PoolCommands::fail(const std::string &text) { return runner.fail(text); }

std::string PoolCommands::frame_line(unsigned port, uint32_t qpn, uint32_t psn, bool write, unsigned length) const {
    char text[96];
    if (write)
        snprintf(text, sizeof text, "write %u %06X %06X only %u", port, qpn, psn & 0xFFFFFF, length);
    else
        snprintf(text, sizeof text, "send %u %06X %06X len %u", port, qpn, psn & 0xFFFFFF, length);
    return text;
}

// Frame end to descriptor valid on one port, measured with a duplicate of
// the same kind and length, which takes units only until its verdict
bool PoolCommands::calibrate(unsigned port, uint32_t qpn, bool write, unsigned length, const std::string &extra,
                             double &delay) {
    char key[48];
    snprintf(key, sizeof key, "%u %c %u", port, write ? 'w' : 's', length);
    std::string name = key + extra;
    auto known = delays.find(name);
    if (known != delays.end()) {
        delay = known->second;
        return true;
    }
    uint32_t behind = (runner.expected_psn(qpn) - 1) & 0xFFFFFF;
    if (!runner.run_line(frame_line(port, qpn, behind, write, length) + extra + " in 1")) return false;
    auto frame = runner.last_frame;
    bench.sim.run_until(bench.sim.now + 60 * microseconds, [&] { return frame->decided; });
    if (!frame->decided) return fail("calibration frame never decided");
    if (frame->outcome.verdict != verdict_duplicate)
        return fail(std::string("calibration frame is not a duplicate but ") + verdict_name(frame->outcome.verdict));
    delay = double(frame->valid_time) - double(frame->end);
    delays[name] = delay;
    // its ACK read takes an engine slot, so let it go first
    bench.sim.run_for(4 * microseconds);
    return true;
}

// adjacent <port a> <qpn a> <port b> <qpn b> write|send <len> [one] [lead <n>]
// Two frames with the PSNs their QPs expect, aimed so that both descriptors
// turn valid in one core_clk cycle, or b's n cycles ahead of a's. Further
// words go to both sends. The engine then issues them in adjacent
// slots, three cycles apart, which the command requires. With "one" the
// room takes exactly one of them: one verdict must queue its units and the
// other be an RNR.
bool PoolCommands::command_adjacent(const Words &words) {
    unsigned port_a = number(words.at(0));
    uint32_t qpn_a = uint32_t(hex_number(words.at(1)));
    unsigned port_b = number(words.at(2));
    uint32_t qpn_b = uint32_t(hex_number(words.at(3)));
    bool write = words.at(4) == "write";
    if (!write && words.at(4) != "send") return fail("adjacent: write or send");
    unsigned length = number(words.at(5));
    bool one = false;
    int lead = 0;
    std::string extra;
    for (size_t i = 6; i < words.size(); i++) {
        if (words[i] == "one") one = true;
        else if (words[i] == "lead" && i + 1 < words.size()) lead = std::stoi(words[++i]);
        else extra += " " + words[i];
    }
    if (port_a == port_b) return fail("adjacent needs two ports");

    double delay_a = 0.0, delay_b = 0.0;
    if (!calibrate(port_a, qpn_a, write, length, extra, delay_a) ||
        !calibrate(port_b, qpn_b, write, length, extra, delay_b))
        return false;

    // Frame b is placed so that its end trails or leads a's by the
    // difference of the two delays. Both frames have the same size.
    uint32_t psn_a = runner.expected_psn(qpn_a);
    uint32_t psn_b = qpn_a == qpn_b ? (psn_a + 1) & 0xFFFFFF : runner.expected_psn(qpn_b);
    Time base = bench.sim.now + 2 * microseconds;
    char at[48];
    snprintf(at, sizeof at, " at %.6f", base / 1e6);
    if (!runner.run_line(frame_line(port_a, qpn_a, psn_a, write, length) + extra + at)) return false;
    auto a = runner.last_frame;
    size_t bytes = a->bytes.size();
    double end_a = double(base) + (bytes + 8) * bench.ports[port_a]->period_ns() * 1e3;
    double start_b = end_a + delay_a - delay_b - lead * double(bench.core_period_ps()) -
                     (bytes + 8) * bench.ports[port_b]->period_ns() * 1e3;
    snprintf(at, sizeof at, " at %.6f", start_b / 1e6);
    if (!runner.run_line(frame_line(port_b, qpn_b, psn_b, write, length) + extra + at)) return false;
    auto b = runner.last_frame;
    if (!bench.sim.run_until(bench.sim.now + 60 * microseconds, [&] { return a->decided && b->decided; }))
        return fail("adjacent frames never decided");

    int valid_gap = int(int64_t(b->valid_cycle) - int64_t(a->valid_cycle));
    int issue_gap = int(int64_t(b->issue_cycle) - int64_t(a->issue_cycle));
    unsigned queue_a = a->outcome.queue, queue_b = b->outcome.queue;
    char text[240];
    snprintf(text, sizeof text,
             "adjacent: port %u QPN 0x%06X %s, port %u QPN 0x%06X %s, valid %d and issue %d cycles apart, "
             "link %u holds %u, queues %u and %u hold %u and %u",
             port_a, qpn_a, verdict_name(a->outcome.verdict), port_b, qpn_b, verdict_name(b->outcome.verdict),
             valid_gap, issue_gap, queue_a >> 5, bench.model.link_count(queue_a >> 5), queue_a, queue_b,
             bench.model.queue_count(queue_a), bench.model.queue_count(queue_b));
    runner.notes.push_back(text);
    if (issue_gap != 3 && issue_gap != -3) return fail(std::string(text) + ": not in adjacent slots");
    if (one) {
        bool queued_a = a->outcome.units_linked != 0;
        bool queued_b = b->outcome.units_linked != 0;
        bool rnr_a = a->outcome.verdict == verdict_rnr;
        bool rnr_b = b->outcome.verdict == verdict_rnr;
        if (!((queued_a && rnr_b) || (queued_b && rnr_a)))
            return fail(std::string(text) + ": the room was not for exactly one of them");
    }
    return true;
}

// fill <link> <units> <qpn> [ports <p>...]
// Queues units on a link until the model holds exactly that many there,
// with 1,024-byte WRITE Only frames (17 units) and two-byte capsules (one
// unit, accepted refused) from each port p to QP qpn + p, in rounds.
bool PoolCommands::command_fill(const Words &words) {
    unsigned link = number(words.at(0));
    unsigned target = number(words.at(1));
    uint32_t base = uint32_t(hex_number(words.at(2)));
    std::vector<unsigned> ports;
    auto from = std::find(words.begin(), words.end(), "ports");
    if (from != words.end())
        for (++from; from != words.end(); ++from) ports.push_back(number(*from));
    if (ports.empty()) ports = {0, 1, 2, 3, 4, 5, 6, 7};
    if (target > link_unit_cap) return fail("fill: beyond the link's cap");

    for (unsigned round = 0; round < 64; round++) {
        unsigned held = bench.model.link_count(link);
        if (held == target) break;
        if (held > target) return fail("fill: the link already holds more");
        unsigned remaining = target - held;
        for (unsigned port : ports) {
            if (!remaining) break;
            uint32_t qpn = base + port;
            int location = bench.model.find_qp(qpn);
            if (location < 0) return fail("fill: QP not placed");
            if ((bench.model.entry_at(unsigned(location)).queue >> 5) != link)
                return fail("fill: QP not on the link");
            bool large = remaining >= 17;
            if (!runner.run_line(frame_line(port, qpn, runner.expected_psn(qpn), large, large ? 1024 : 2))) return false;
            if (!runner.run_line(large ? "expect accept" : "expect refused")) return false;
            remaining -= large ? 17 : 1;
        }
        if (!bench.run_until_decided(bench.sim.now + 200 * microseconds)) return fail("fill: frames undecided");
    }
    char text[96];
    snprintf(text, sizeof text, "link %u filled to %u units", link, bench.model.link_count(link));
    runner.notes.push_back(text);
    if (bench.model.link_count(link) != target) return fail(text);
    return true;
}

// held link <l> <n> | held queue <q> <n> [within <us>]: the model's count,
// now or once it reaches n within the time given
bool PoolCommands::command_held(const Words &words) {
    bool link = words.at(0) == "link";
    unsigned which = number(words.at(1));
    unsigned expected = number(words.at(2));
    auto count = [&] { return link ? bench.model.link_count(which) : bench.model.queue_count(which); };
    if (words.size() > 4 && words[3] == "within")
        bench.sim.run_until(bench.sim.now + Time(std::stod(words[4]) * microseconds),
                            [&] { return count() == expected; });
    if (count() == expected) return true;
    char text[96];
    snprintf(text, sizeof text, "%s %u holds %u units, expected %u", words.at(0).c_str(), which, count(), expected);
    return fail(text);
}

// lockstep <frames> <qpn> <length>[,<length>...]
// Every port p sends WRITE Only frames to QP qpn + p, frame i of every
// port starting at one instant, one frame every 102 byte times of the
// slowest port clock the bench runs (8 ns + 100 ppm). Frame i of port p
// carries the length (i + p) mod n of the list, padded to a whole word.
bool PoolCommands::command_lockstep(const Words &words) {
    unsigned frames = number(words.at(0));
    uint32_t base = uint32_t(hex_number(words.at(1)));
    std::vector<unsigned> lengths;
    {
        const std::string &text = words.at(2);
        size_t start = 0;
        while (start <= text.size()) {
            size_t comma = text.find(',', start);
            if (comma == std::string::npos) comma = text.size();
            lengths.push_back(number(text.substr(start, comma - start)));
            start = comma + 1;
        }
    }
    uint32_t psn[8];
    for (unsigned port = 0; port < 8; port++) psn[port] = runner.expected_psn(base + port);
    Time first = bench.sim.now + 2 * microseconds;
    double spacing = 0.0;
    size_t bytes = 0;
    for (unsigned i = 0; i < frames; i++)
        for (unsigned port = 0; port < 8; port++) {
            uint32_t qpn = base + port;
            unsigned length = lengths[(i + port) % lengths.size()];
            // the payload is padded to whole words, as a host pads it
            char at[64];
            snprintf(at, sizeof at, " pad %u at %.6f", (4 - length % 4) % 4, (double(first) + i * spacing) / 1e6);
            if (!runner.run_line(frame_line(port, qpn, psn[port] + i, true, length) + at)) return false;
            size_t size = runner.last_frame->bytes.size();
            // the spacing holds only for frames of one size
            if (bytes && size != bytes) return fail("lockstep: frames of different sizes");
            bytes = size;
            if (spacing == 0.0) spacing = double(bytes + 20) * 8000.0 * (1.0 + 100e-6);
        }
    char text[120];
    snprintf(text, sizeof text, "lockstep: %u frames of %zu bytes a port, one every %.1f ns from %.3f us", frames,
             bytes, spacing / 1e3, first / 1e6);
    runner.notes.push_back(text);
    return true;
}

// pool, stepped with the model

// The pool's inputs as the next rising edge takes them
void TopBench::sample_pool() {
    auto *root = sim.root;
#define BENCH_LISTS(name) root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__##name
    pool_inputs.take = BENCH_LISTS(unit_take);
    // planted loss of port 0's first take, which the model must notice
    if (plant == "pool_take" && (pool_inputs.take & 1) && !take_planted) {
        take_planted = true;
        pool_inputs.take &= 0xFE;
    }
    pool_inputs.wait = BENCH_LISTS(unit_wait);
    uint8_t valid = BENCH_LISTS(unit_valid);
    // planted wait of port 0 with a unit at hand
    if (plant == "pool_wait" && (pool_valid_last & ~pool_take_last & 1) && !wait_planted) {
        wait_planted = true;
        pool_inputs.wait |= 1;
    }

    // A parser registers its wait from the cycle before, in which its
    // prefetch must have shown no unit or its front unit just taken
    uint8_t stray = uint8_t(pool_inputs.wait & pool_valid_last & ~pool_take_last);
    if (stray && pool_mismatches++ < 8) {
        char text[96];
        snprintf(text, sizeof text, "pool: parsers %02X wait with a unit in their prefetch", stray);
        error(text);
    }
    pool_valid_last = valid;
    pool_take_last = pool_inputs.take;
    pool_inputs.pop_issue = BENCH_LISTS(pop_issue) & 1;
    pool_inputs.freed = (BENCH_LISTS(splice) & 1) ? unsigned(BENCH_LISTS(splice_count)) : 0;
}

void TopBench::pool_edge() {
    auto *root = sim.root;
    if (!(BENCH_LISTS(alive) & 1)) {
        unit_pool = UnitPool();
        pool_events_seen = 0;
        return;
    }
    unit_pool.step(pool_inputs);

    // Planted stale room: queue 5 shows room for anything to the engine,
    // which must trip the pool's room assertion once it overfills
    if (plant == "pool_room")
        root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__admission__BRA__5__KET____DOT__room_held = 0x1FF;

    unsigned fresh = BENCH_LISTS(fresh);
    unsigned free_list = BENCH_LISTS(free_count);
    unsigned prefetched = BENCH_LISTS(prefetch_units);
    uint8_t valid = BENCH_LISTS(unit_valid);
    bool event = BENCH_LISTS(pool_empty_event) & 1;
    pool_events_seen += event;
    unsigned free_units = free_list + (fresh >= pool_units ? 0 : pool_units - fresh);
    free_least = std::min(free_least, free_units);

    uint8_t model_valid = 0;
    for (unsigned port = 0; port < 8; port++) model_valid |= uint8_t(unit_pool.unit_valid(port) << port);
    if ((model_valid != valid || unit_pool.prefetch_units() != prefetched || unit_pool.free_count() != free_list ||
         unit_pool.fresh() != fresh || unit_pool.empty_event() != event) &&
        pool_mismatches++ < 8) {
        char text[240];
        snprintf(text, sizeof text,
                 "pool: unit_valid %02X, prefetched %u, free list %u, fresh %u, event 105 %d; the model has "
                 "%02X, %u, %u, %u, %d",
                 valid, prefetched, free_list, fresh, event, model_valid, unit_pool.prefetch_units(),
                 unit_pool.free_count(), unit_pool.fresh(), unit_pool.empty_event());
        error(text);
    }
    for (const std::string &problem : unit_pool.errors())
        if (pool_mismatches++ < 8) error("pool model: " + problem);

    for (unsigned port = 0; port < 8; port++) {
        bool waiting = (pool_inputs.wait >> port) & 1;
        wait_cycles[port] += waiting;
        wait_starts[port] += waiting && !((waits_last >> port) & 1);
    }
    waits_last = pool_inputs.wait;
#undef BENCH_LISTS
}

// A descriptor's no-unit flag against the model's frame short of units
void TopBench::pool_descriptor(unsigned port, bool no_unit, unsigned status) {
    bool short_frame = unit_pool.take_short(port);
    if (status == status_cut_off || short_frame == no_unit) return;
    char text[120];
    snprintf(text, sizeof text, "port %u: descriptor with desc_no_unit %d, the model's pool %s", port, no_unit,
             short_frame ? "ran the frame short" : "gave it every unit");
    error(text);
}

bool TopBench::pool_balance(std::string &text) {
    auto *root = sim.root;
    unsigned fresh = root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__fresh;
    unsigned free_units = root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__free_count +
                          (fresh >= pool_units ? 0 : pool_units - fresh);
    unsigned prefetched = root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__prefetch_units;
    // planted miscount of one unit
    if (plant == "pool") prefetched++;
    unsigned admitted = 0, queued = 0;
    for (unsigned queue = 0; queue < queue_count_total; queue++) {
        admitted += model.queue_count(queue);
        queued += unsigned(model.queue_units(queue).size());
    }
    bool idle = true;
    for (auto &port : ports) idle = idle && port->idle();
    for (auto &queue : waiting)
        for (auto &frame : queue) idle = idle && frame->may_vanish;
    // With every port idle and every frame decided no unit is in arrival,
    // and the model's pool must agree
    long arrival = long(pool_units) - long(unit_pool.free_units()) - long(unit_pool.prefetch_units()) - long(admitted);
    long total = long(free_units + prefetched + admitted) + arrival;
    char line[240];
    snprintf(line, sizeof line,
             "pool: %u free, %u prefetched, %ld in arrival, %u queued, %u in flight, %ld of 1024", free_units,
             prefetched, arrival, queued, admitted - queued, total);
    text = line;
    if (!idle) {
        text += ", taken with frames still arriving";
        return false;
    }
    return total == long(pool_units) && arrival == 0;
}

// pool: the balance, once every frame is decided and the pool has been
// still for 16 cycles, so that no release or refill is under way
bool PoolCommands::command_pool(const Words &) {
    if (!bench.run_until_decided(bench.sim.now + 200 * microseconds)) return fail("pool: frames undecided");
    auto state = [this] {
        auto *root = bench.sim.root;
        uint64_t value = LISTS(free_count);
        value = value * 2048 + LISTS(fresh);
        value = value * 32 + LISTS(prefetch_units);
        return value * 4096 + (bench.releases[0] + bench.releases[1]) % 4096;
    };
    uint64_t last = state();
    unsigned still = 0;
    for (unsigned cycle = 0; cycle < 2000 && still < 16; cycle++) {
        bench.sim.run_for(bench.core_period_ps());
        uint64_t now = state();
        still = now == last ? still + 1 : 0;
        last = now;
    }
    std::string text;
    bool balanced = bench.pool_balance(text);
    runner.notes.push_back(text);
    if (still < 16) return fail(text + ", never still");
    if (!balanced) return fail(text);
    return true;
}

// waits begin | waits end [none] [waited] [dry]
// Parser waits for a unit over a window: the starts and cycles of each
// port, event 105 pulses of the image and of the model, and the fewest free
// units. With "none" no parser may wait, with "waited" some parser must,
// and with "dry" the free list and the fresh units must run out. Event 105
// must pulse as the model's pool says, and statistic 105 must read what
// the model counted since the core reset.
bool PoolCommands::command_waits(const Words &words) {
    if (!waits) waits = std::make_shared<Waits>();
    Waits &mark = *waits;
    if (words.at(0) == "begin") {
        mark.watching = true;
        mark.marked_pulses = bench.unit_pool.empty_events();
        mark.marked_events = bench.pool_events_seen;
        for (unsigned port = 0; port < 8; port++) mark.marked_starts[port] = bench.wait_starts[port];
        for (unsigned port = 0; port < 8; port++) mark.cycles[port] = bench.wait_cycles[port];
        bench.free_least = pool_units;
        return true;
    }
    if (words.at(0) != "end" || !mark.watching) return fail("waits begin, then waits end");
    mark.watching = false;
    uint64_t model_pulses = bench.unit_pool.empty_events() - mark.marked_pulses;
    uint64_t image_pulses = bench.pool_events_seen - mark.marked_events;
    uint64_t starts = 0;
    std::string per_port;
    for (unsigned port = 0; port < 8; port++) {
        uint64_t port_starts = bench.wait_starts[port] - mark.marked_starts[port];
        starts += port_starts;
        per_port += " " + std::to_string(port_starts) + "/" +
                    std::to_string(bench.wait_cycles[port] - mark.cycles[port]);
    }
    char text[300];
    snprintf(text, sizeof text,
             "waits: %llu starts, per port starts/cycles%s; event 105 pulsed %llu times, the model %llu; "
             "fewest free units %u",
             (unsigned long long)starts, per_port.c_str(), (unsigned long long)image_pulses,
             (unsigned long long)model_pulses, bench.free_least);
    runner.notes.push_back(text);
    bool good = true;
    if (image_pulses != model_pulses) good = fail(text);
    auto wanted = [&](const char *word) { return std::find(words.begin() + 1, words.end(), word) != words.end(); };
    if (wanted("none") && (starts || image_pulses)) good = fail(std::string(text) + ": a parser waited");
    if (wanted("waited") && (!starts || !image_pulses)) good = fail(std::string(text) + ": no parser waited");
    if (wanted("dry") && bench.free_least) good = fail(std::string(text) + ": the pool never ran dry");

    uint32_t counted = bench.management.statistic(event_pool_empty);
    if (counted != bench.unit_pool.empty_events()) {
        snprintf(text, sizeof text, "statistics counter 105 reads %u, the model counted %llu", counted,
                 (unsigned long long)bench.unit_pool.empty_events());
        good = fail(text);
    }
    return good;
}

// fresh used: every unit has been handed out once since the core reset
bool PoolCommands::command_fresh(const Words &) {
    unsigned fresh = LISTS(fresh);
    char text[80];
    snprintf(text, sizeof text, "pool: %u of 1024 fresh units handed out", fresh & 0x7FF);
    runner.notes.push_back(text);
    if (fresh < pool_units) return fail(text);
    return true;
}

// prefetch reset <port>...: soft resets of idle ports, after which each
// port's prefetch must hold the same units, since the pool owns it
bool PoolCommands::command_prefetch(const Words &words) {
    if (words.at(0) != "reset") return fail("prefetch reset <port>...");
    if (!bench.run_until_decided(bench.sim.now + 200 * microseconds)) return fail("prefetch: frames undecided");
    bench.sim.run_for(2 * microseconds);
    uint32_t bits = 0;
    for (size_t i = 1; i < words.size(); i++) bits |= 1u << number(words[i]);
    auto fronts = [&] {
        std::vector<unsigned> units;
        const uint32_t *next = LISTS(unit_next).data();
        for (unsigned port = 0; port < 8; port++) {
            uint64_t pair = next[(10 * port) / 32];
            if ((10 * port) % 32 + 10 > 32) pair |= uint64_t(next[(10 * port) / 32 + 1]) << 32;
            units.push_back(unsigned((pair >> ((10 * port) % 32)) & 0x3FF));
        }
        return units;
    };
    std::vector<unsigned> before = fronts();
    uint8_t valid_before = LISTS(unit_valid);
    unsigned prefetched_before = LISTS(prefetch_units);

    uint32_t control = bench.management.read(reg::control);
    for (unsigned port = 0; port < 8; port++)
        if ((bits >> port) & 1) bench.forget_frames(port);
    bench.management.write(reg::control, control | bits);
    bench.sim.run_for(1 * microseconds);
    bench.management.write(reg::control, control & ~bits);
    bench.sim.run_for(2 * microseconds);

    std::vector<unsigned> after = fronts();
    uint8_t valid_after = LISTS(unit_valid);
    unsigned prefetched_after = LISTS(prefetch_units);
    bool good = valid_after == valid_before && prefetched_after == prefetched_before;
    for (unsigned port = 0; port < 8; port++)
        if ((bits >> port) & 1) good = good && after[port] == before[port];
    char text[200];
    snprintf(text, sizeof text,
             "prefetch: ports %02X reset, unit_valid %02X then %02X, %u prefetched then %u, port %u's next unit "
             "%u then %u",
             bits, valid_before, valid_after, prefetched_before, prefetched_after, number(words.at(1)),
             before[number(words.at(1))], after[number(words.at(1))]);
    runner.notes.push_back(text);
    if (!good) return fail(text);
    return true;
}
