#include "cases_reset.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <set>

#include "cases.h"

using namespace refmodel;

namespace {

unsigned number(const std::string &text) { return unsigned(std::stoul(text, nullptr, 10)); }
uint64_t hex_number(const std::string &text) { return std::stoull(text, nullptr, 16); }

std::vector<unsigned> bit_list(const std::string &text) {
    std::vector<unsigned> bits;
    size_t start = 0;
    while (start <= text.size()) {
        size_t comma = text.find(',', start);
        if (comma == std::string::npos) comma = text.size();
        bits.push_back(number(text.substr(start, comma - start)));
        start = comma + 1;
    }
    return bits;
}

// masked write of the host field, visible in a read back
MgmtOp host_edit(unsigned location, unsigned host) {
    MgmtOp op;
    op.table = table_context;
    op.code = code_masked_write;
    op.index = location;
    ContextEntry field;
    field.host = host;
    op.data = field.pack();
    ContextEntry mask;
    mask.host = 0xFF;
    op.mask = mask.pack();
    return op;
}

const uint16_t ecc_flag_address = 0x0021;
const uint16_t mdio_command_address = 0x0022;
const uint16_t mdio_status_address = 0x0023;
const uint16_t pool_flag_address = 0x0024;

}  // namespace

// Verilator names of the hooks listed in top.vlt
#define ROOT bench.sim.root
#define WAY_RAM(g) &ROOT->nvmeof_top__DOT__engine__DOT__way_column__BRA__##g##__KET____DOT__ram__DOT__mem
#define POOL_SLICE(s) &ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__pool__DOT__slice__BRA__##s##__KET____DOT__payload_ram
#define POOL(name) ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__pool__DOT__##name
#define LISTS(name) ROOT->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__##name
#define LINK_PHY(l, side, name)                                                                     \
    ((l) ? ROOT->nvmeof_top__DOT__queues_and_links__DOT__link__BRA__1__KET____DOT__##side##__DOT__##name \
         : ROOT->nvmeof_top__DOT__queues_and_links__DOT__link__BRA__0__KET____DOT__##side##__DOT__##name)

ResetCommands::ResetCommands(TopBench &bench_, CaseRunner &runner_) : bench(bench_), runner(runner_) {
    auto previous = bench.on_decision;
    bench.on_decision = [this, previous](unsigned port, const Outcome &outcome, SentFrame &frame) {
        if (context_flag < 0 && outcome.ecc_flag >= 0) context_flag = outcome.ecc_flag;
        if (previous) previous(port, outcome, frame);
    };
}

bool ResetCommands::handles(const std::string &command) const {
    static const std::set<std::string> names = {"pll",          "oscillator", "core_first",
                                                "mgmt_reset",   "commit_reset", "edit_reset_sweep", "ecc",
                                                "mdio",         "word_reset"};
    return names.count(command) != 0;
}

bool ResetCommands::run(const std::string &command, const Words &words) {
    note_flags();
    if (command == "pll") return command_pll(words);
    if (command == "oscillator") return command_oscillator(words);
    if (command == "core_first") return command_core_first(words);
    if (command == "mgmt_reset") return command_mgmt_reset(words);
    if (command == "commit_reset") return command_commit_reset(words);
    if (command == "edit_reset_sweep") return command_edit_reset_sweep(words);
    if (command == "ecc") return command_ecc(words);
    if (command == "mdio") return command_mdio(words);
    if (command == "word_reset") return command_word_reset(words);
    return fail("unknown command " + command);
}

bool ResetCommands::fail(const std::string &text) { return runner.fail(text); }

bool ResetCommands::wait_signal(const std::function<bool()> &condition, Time limit, const std::string &what) {
    if (bench.sim.run_until(bench.sim.now + limit, condition)) return true;
    return fail(what);
}

uint8_t &ResetCommands::upset(const std::string &which) {
    if (which == "link0") return ROOT->nvmeof_top__DOT__link0_pll__DOT__pll__DOT__upset;
    if (which == "link1") return ROOT->nvmeof_top__DOT__link1_pll__DOT__pll__DOT__upset;
    return ROOT->nvmeof_top__DOT__core_pll__DOT__pll__DOT__upset;
}

void ResetCommands::core_reset_begin(Time hold) {
    bench.ignore_responses_until = bench.sim.now + hold + 20 * microseconds;
    for (auto &link : bench.links) link->core_reset_pending = true;
    for (unsigned port = 0; port < 8; port++) bench.forget_frames(port);
}

// Waits for the core to leave reset. With "first <qpn> <port>" a capsule
// starts at the pins on the first RXC edge after the release, and must be
// accepted once the engine has finished its sweep.
bool ResetCommands::core_reset_end(const Words &words, Time limit) {
    std::string value;
    bool first = runner.option(words, "first", value);
    uint32_t qpn = first ? uint32_t(hex_number(value)) : 0;
    unsigned port = 0;
    for (size_t i = 0; first && i + 2 < words.size(); i++)
        if (words[i] == "first") port = number(words[i + 2]);

    struct Watch {
        bool armed = true;
        bool fired = false;
        std::shared_ptr<SentFrame> frame;
    };
    auto state = std::make_shared<Watch>();
    bench.sim.watch([this, state, first, qpn, port] {
        if (!state->armed || !(ROOT->nvmeof_top__DOT__core_rst_n & 1)) return;
        state->armed = false;
        state->fired = true;
        bench.core_reset_model();
        if (!first) return;
        Time edge = bench.ports[port]->rise_after(bench.sim.now);
        char text[96];
        snprintf(text, sizeof text, "send %u %06X next at %.4f", port, qpn, (edge - 100) / 1e6);
        runner.run_line(text);
        state->frame = runner.last_frame;
    });
    bool released = bench.sim.run_until(bench.sim.now + limit, [state] { return state->fired; });
    state->armed = false;
    if (!released) return fail("core never left reset");
    bench.sim.run_for(50 * microseconds);
    if (!first) return true;

    auto frame = state->frame;
    if (!frame || !bench.sim.run_until(bench.sim.now + 100 * microseconds, [frame] { return frame->decided; })) {
        if (frame) frame->may_vanish = true;
        return fail("capsule that started in the first RXC cycle after the core reset was never decided");
    }
    if (frame->outcome.verdict != verdict_accept)
        return fail(std::string("capsule in the first cycle after the core reset: ") + verdict_name(frame->outcome.verdict));
    runner.notes.push_back("port " + std::to_string(port) +
                           ": capsule starting in the first RXC cycle after the core reset accepted");
    return true;
}

// pll core|link0|link1 unlock <us> [first <qpn> <port>]
bool ResetCommands::command_pll(const Words &words) {
    const std::string which = words.at(0);
    Time hold = Time(std::stod(words.at(2)) * microseconds);
    unsigned status_bit = which == "core" ? 0 : which == "link0" ? 1 : 2;
    unsigned link = which == "link1" ? 1 : 0;
    uint64_t lost_before = bench.management.statistic(112 + 8 * link);
    uint64_t trained_before = bench.management.statistic(113 + 8 * link);

    if (which == "core") core_reset_begin(hold);
    upset(which) = 1;
    bench.sim.run_for(100 * nanoseconds);
    bool lock = which == "core" ? (ROOT->nvmeof_top__DOT__core_pll_lock & 1)
                                : ((ROOT->nvmeof_top__DOT__link_pll_lock >> link) & 1);
    if (lock) fail(which + " PLL still locked while upset");
    if (which == "core") {
        if (!wait_signal([this] { return !(ROOT->nvmeof_top__DOT__core_rst_n & 1) && !(ROOT->nvmeof_top__DOT__tx_rst_n & 1); },
                         200 * nanoseconds, "core and transmit resets not asserted by the loss of lock"))
            return false;
    }
    bench.sim.run_for(hold / 2);
    uint32_t status = bench.management.read(reg::status);
    if ((status >> status_bit) & 1) {
        char text[80];
        snprintf(text, sizeof text, "STATUS reads 0x%X while the %s PLL is out of lock", status, which.c_str());
        fail(text);
    }
    if (which != "core" && ((status >> (3 + link)) & 1)) fail("link still up while its PLL is out of lock");
    bench.sim.run_for(hold / 2);
    upset(which) = 0;

    if (which == "core") {
        if (!core_reset_end(words, 20 * microseconds)) return false;
        if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
    } else {
        if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
        uint64_t lost = bench.management.statistic(112 + 8 * link) - lost_before;
        uint64_t trained = bench.management.statistic(113 + 8 * link) - trained_before;
        if (lost != 1 || trained != 1) {
            char text[120];
            snprintf(text, sizeof text, "link %u: %llu losses and %llu trainings counted for one loss of PLL lock",
                     link, (unsigned long long)lost, (unsigned long long)trained);
            fail(text);
        }
    }
    status = bench.management.read(reg::status);
    if ((status & 0x1F) != 0x1F) {
        char text[80];
        snprintf(text, sizeof text, "STATUS reads 0x%X after the %s PLL locked again", status, which.c_str());
        return fail(text);
    }
    return true;
}

// oscillator stop <us> [first <qpn> <port>]. The management domain has no
// reset from this, so SCRATCH and CONTROL keep their values, while all three
// PLLs lose their reference and the core, transmit and link domains reset.
bool ResetCommands::command_oscillator(const Words &words) {
    Time stopped = Time(std::stod(words.at(1)) * microseconds);
    const uint32_t marker = 0x05C125C1;
    bench.management.write(reg::scratch, marker);
    uint32_t control = bench.management.read(reg::control);

    core_reset_begin(stopped);
    bench.oscillator_stop_at = bench.sim.now;
    bench.oscillator_stopped_for = stopped;
    if (!wait_signal([this] { return !(ROOT->nvmeof_top__DOT__core_rst_n & 1); }, 1 * microseconds,
                     "core reset not asserted after the oscillator stopped"))
        return false;
    // each PLL notices within two reference periods of its own
    bench.sim.run_for(200 * nanoseconds);
    if ((ROOT->nvmeof_top__DOT__core_pll_lock & 1) || (ROOT->nvmeof_top__DOT__link_pll_lock & 3))
        fail("a PLL still reports lock without its reference");
    if (ROOT->nvmeof_top__DOT__tx_rst_n & 1) fail("transmit domain not in reset without its PLL");
    if (!(ROOT->nvmeof_top__DOT__mgmt_rst_n & 1)) fail("management domain reset by an oscillator stop");
    bench.sim.run_until(bench.sim.now + stopped);

    if (!core_reset_end(words, stopped + 20 * microseconds)) return false;
    if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
    uint32_t scratch = bench.management.read(reg::scratch);
    uint32_t control_after = bench.management.read(reg::control);
    uint32_t status = bench.management.read(reg::status);
    char text[160];
    snprintf(text, sizeof text, "after the oscillator stop: SCRATCH 0x%08X, CONTROL 0x%08X (was 0x%08X), STATUS 0x%X",
             scratch, control_after, control, status);
    runner.notes.push_back(text);
    if (scratch != marker || control_after != control || (status & 0x3F) != 0x1F) return fail(text);
    return true;
}

// A core soft reset with a capsule in the first RXC cycle after it ends
bool ResetCommands::command_core_first(const Words &words) {
    std::string value;
    Time hold = Time((runner.option(words, "hold", value) ? std::stod(value) : 2.0) * microseconds);
    uint32_t control = bench.management.read(reg::control);
    core_reset_begin(hold);
    bench.management.write(reg::control, control | (1u << 10));
    bench.sim.run_for(hold);
    if (ROOT->nvmeof_top__DOT__core_rst_n & 1) return fail("core soft reset not asserted");
    bench.management.write(reg::control, control);
    return core_reset_end(words, 20 * microseconds);
}

// A management reset alone. Only the pin resets this domain in the built
// image, so the bench sets the stages of its synchronizer, as a reset of
// this domain alone would, and it lets go three edges later.
void ResetCommands::force_mgmt_reset() { ROOT->nvmeof_top__DOT__mgmt_reset__DOT__stages = 7; }

// mgmt_reset [traffic <port> <qpn> <count>] [mid_frame]: the register values
// the register map gives for a management reset, and an access in the first
// cycle after it. The traffic burst starts 2 us before the reset. With
// mid_frame the reset cuts a commit frame, which must come to nothing, and
// the first access waits for that frame to end.
bool ResetCommands::command_mgmt_reset(const Words &words) {
    uint32_t control = bench.management.read(reg::control);
    bench.management.write(reg::scratch, 0x600DF00D);
    uint32_t limit_before = bench.management.read(uint16_t(reg::queue_limit + 5));
    uint32_t received_before = bench.management.statistic(12);
    size_t issues_before = bench.model_results.size();

    std::string value;
    if (runner.option(words, "traffic", value)) {
        size_t at = std::find(words.begin(), words.end(), "traffic") - words.begin();
        if (!runner.run_line("burst " + words.at(at + 1) + " " + words.at(at + 2) + " " + words.at(at + 3)))
            return false;
        bench.sim.run_for(2 * microseconds);
    }

    bool mid_frame = runner.flag(words, "mid_frame");
    if (mid_frame) {
        std::vector<int> bits;
        uint64_t frame = (uint64_t(0x02) << 48) | (uint64_t(reg::table_command) << 32) | code_read;
        for (int i = 55; i >= 0; i--) bits.push_back(int((frame >> i) & 1));
        bench.management.spi.start(bits, 56, nullptr);
        bench.sim.run_for(5 * microseconds);
    }
    force_mgmt_reset();
    if (!wait_signal([this] { return !(ROOT->nvmeof_top__DOT__mgmt_rst_n & 1); }, 100 * nanoseconds,
                     "management reset not asserted"))
        return false;
    if (!wait_signal([this] { return ROOT->nvmeof_top__DOT__mgmt_rst_n & 1; }, 1 * microseconds,
                     "management reset never released"))
        return false;

    if (mid_frame) {
        bench.sim.run_until(bench.sim.now + 20 * microseconds, [this] { return !bench.management.spi.busy(); });
        bench.sim.run_for(2 * microseconds);
        if (bench.model_results.size() != issues_before) fail("a commit frame cut by a management reset was carried out");
    }

    // The first read's chip select falls in the first mgmt_clk cycle after
    // the release. It reads ID, because a lost read returns zero.
    uint32_t id = bench.management.read(reg::id);
    uint32_t scratch = bench.management.read(reg::scratch);
    uint32_t control_after = bench.management.read(reg::control);
    uint32_t limit_after = bench.management.read(uint16_t(reg::queue_limit + 5));
    uint32_t received_after = bench.management.statistic(12);
    uint32_t table_status = bench.management.read(reg::table_status);
    uint32_t ecc_flag = bench.management.read(ecc_flag_address);
    char text[200];
    snprintf(text, sizeof text,
             "after a management reset: ID 0x%08X, SCRATCH 0x%08X, CONTROL 0x%08X, QUEUE_LIMIT(5) %u (was %u), "
             "STAT(12) %u (was %u), TABLE_STATUS 0x%X, ECC_FLAG 0x%X",
             id, scratch, control_after, limit_after, limit_before, received_after, received_before, table_status,
             ecc_flag);
    runner.notes.push_back(text);
    bool good = id == 0x4E564D46 && scratch == 0 && control_after == 0 && limit_after == limit_before &&
                received_after >= received_before && !(table_status & 1) && ecc_flag == 0;
    if (!good) fail(text);
    context_flag = -1;

    // software releases the PHYs and the controllers again
    bench.management.write(reg::control, control);
    return good;
}

bool ResetCommands::table_read_raw(unsigned location, MgmtResult &result, unsigned table) {
    MgmtOp read;
    read.table = table;
    read.code = code_read;
    read.index = location;
    bench.armed.clear();
    bool ok = bench.management.table_op(read, result, [this, read] { bench.armed.push_back(read); });
    if (!ok) return fail("read back: " + bench.management.last_error);
    return true;
}

// commit_reset mgmt|core <qpn> [after <mgmt cycles>]
// Design review row 8. A masked write that flips the QP's host is committed
// and followed by a reset of one side alone. The bench sees every issue slot
// and fails on one it did not arm, so an edit run twice is caught, and a read
// back compares the entry with the model, which ran the edit once.
bool ResetCommands::command_commit_reset(const Words &words) {
    const std::string side = words.at(0);
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    int location = bench.model.find_qp(qpn);
    if (location < 0) return fail("QP not in the table");
    unsigned host = bench.model.entry_at(unsigned(location)).host == 7 ? 8 : 7;

    MgmtOp op = host_edit(unsigned(location), host);
    bench.management.table_commit_start(op);
    uint64_t issues_before = bench.model_results.size();

    if (side == "mgmt") {
        std::string value;
        unsigned after = runner.option(words, "after", value) ? number(value) : 0;
        uint32_t control = bench.management.read(reg::control);
        bench.commit_async(op);
        bench.sim.run_until(bench.sim.now + 50 * microseconds, [this] { return !bench.management.spi.busy(); });
        bench.sim.run_for(after * 40 * nanoseconds);
        force_mgmt_reset();
        Time reset_at = bench.sim.now;
        bench.sim.run_for(2 * microseconds);
        char text[96];
        snprintf(text, sizeof text, "management reset %+.0f ns from the edit's issue", double(reset_at) / 1e3 -
                 double(bench.mgmt_issue_time) / 1e3);
        runner.notes.push_back(text);
        uint32_t status = bench.management.read(reg::table_status);
        if (status != 0) {
            snprintf(text, sizeof text, "TABLE_STATUS reads 0x%X after a management reset, not its reset value", status);
            fail(text);
        }
        bench.management.write(reg::control, control);
    } else {
        bench.commit_async(op);
        if (!bench.commit_finish(op)) return false;
        uint32_t control = bench.management.read(reg::control);
        core_reset_begin(2 * microseconds);
        bench.management.write(reg::control, control | (1u << 10));
        bench.sim.run_for(2 * microseconds);
        bench.management.write(reg::control, control);
        if (!core_reset_end({}, 20 * microseconds)) return false;
        if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
    }
    if (bench.model_results.size() != issues_before + 1) {
        char text[96];
        snprintf(text, sizeof text, "the edit was issued %zu times", size_t(bench.model_results.size() - issues_before));
        fail(text);
    }
    runner.queue_pairs[qpn].host = host;
    return runner.run_line("mgmt read " + words.at(1));
}

// edit_reset_sweep <qpn> <from> <to> [table <name> <index>]: a core reset
// (PLL A out of lock) starting at every core_clk cycle from <from> to <to>
// around the issue of an edit. The edit is a masked write of the QP's host,
// or with "table" a write that flips one bit of a namespace, access, host or
// P_Key entry. An edit that ran must never read as aborted, and one that did
// not run must never read as done.
bool ResetCommands::command_edit_reset_sweep(const Words &words) {
    uint32_t qpn = uint32_t(hex_number(words.at(0)));
    int lowest = std::stoi(words.at(1));
    int highest = std::stoi(words.at(2));
    int location = bench.model.find_qp(qpn);
    if (location < 0) return fail("QP not in the table");
    const double core_ps = double(bench.core_period_ps());

    unsigned table = table_context;
    unsigned index = unsigned(location);
    std::string name = "context";
    if (runner.option(words, "table", name)) {
        for (size_t i = 0; i + 2 < words.size(); i++)
            if (words[i] == "table") index = number(words[i + 2]);
        table = name == "namespace" ? table_namespace : name == "access" ? table_access : name == "host" ? table_host
                : name == "pkey" ? table_pkey : unsigned(table_context);
        if (table == table_context) return fail("no table " + name);
    }

    // The edit flips the host of the QP between 7 and 8, or bit 0 of the
    // entry (valid, the first host's right, the MAC's low bit, the P_Key's
    // low bit), from what the model holds.
    auto present = [&]() {
        MgmtOp read;
        read.table = table;
        read.code = code_read;
        read.index = index;
        return bench.model.management(read).rdata;
    };
    auto make_edit = [&](Word128 &value) {
        if (table == table_context) {
            unsigned host = bench.model.entry_at(unsigned(location)).host == 7 ? 8 : 7;
            value.low = host;
            return host_edit(unsigned(location), host);
        }
        MgmtOp op;
        op.table = table;
        op.code = code_write;
        op.index = index;
        op.data = present();
        op.data.low ^= 1;
        value = op.data;
        return op;
    };
    auto ran_edit = [&](const MgmtResult &readback, const Word128 &value) {
        if (table == table_context) return ContextEntry::unpack(readback.rdata).host == value.low;
        return readback.rdata.low == value.low && readback.rdata.high == value.high;
    };

    // calibration: commit start to issue, and issue to done
    struct DoneWatch {
        bool armed = true;
        bool last = false;
        Time at = 0;
    };
    auto done = std::make_shared<DoneWatch>();
    bench.sim.watch([this, done] {
        if (!done->armed) return;
        bool level = ROOT->nvmeof_top__DOT__mop_done & 1;
        if (level && !done->last) {
            done->at = bench.sim.now;
            done->armed = false;
        }
        done->last = level;
    });
    Word128 value;
    MgmtOp op = make_edit(value);
    bench.management.table_commit_start(op);
    Time start = bench.sim.now;
    bench.commit_async(op);
    if (!bench.commit_finish(op)) return false;
    double commit_delay = double(bench.mgmt_issue_time) - double(start);
    done->armed = false;
    double done_cycles = done->at ? (double(done->at) - double(bench.mgmt_issue_time)) / core_ps : -1.0;
    if (table == table_context) runner.queue_pairs[qpn].host = unsigned(value.low);
    char text[200];
    snprintf(text, sizeof text, "%s edit issued %.2f us after its commit frame starts, done %.1f core cycles after issue",
             name.c_str(), commit_delay / 1e6, done_cycles);
    runner.notes.push_back(text);

    std::string outcomes;
    unsigned ran_count = 0, aborted_count = 0, wrong = 0;
    for (int offset = lowest; offset <= highest; offset++) {
        op = make_edit(value);
        bench.management.table_commit_start(op);
        start = bench.sim.now;
        Time reset_at = start + Time(commit_delay + offset * core_ps);
        core_reset_begin(2 * microseconds);
        Time issued_before = bench.mgmt_issue_time;
        uint8_t *knob = &upset("core");
        auto issued_at_reset = std::make_shared<Time>(0);
        bench.sim.at(reset_at, [this, knob, issued_at_reset] {
            *knob = 1;
            *issued_at_reset = bench.mgmt_issue_time;
        });
        bench.commit_async(op);
        bench.sim.run_until(reset_at + 1 * microseconds);
        bench.sim.run_until(bench.sim.now + 50 * microseconds, [this] { return !bench.management.spi.busy(); });
        *knob = 0;
        if (!core_reset_end({}, 20 * microseconds)) return false;
        bool issued_later = bench.mgmt_issue_time != *issued_at_reset;

        uint32_t status = bench.management.read(reg::table_status);
        for (int poll = 0; poll < 20 && (status & 1); poll++) status = bench.management.read(reg::table_status);
        MgmtResult readback;
        if (!table_read_raw(unsigned(index), readback, table)) return false;
        bench.model_results.clear();
        bool ran = ran_edit(readback, value);
        bool aborted = status & 4;
        bool refused = status & 2;
        ran_count += ran;
        aborted_count += aborted;
        // the reset's cycle from the issue as measured, when the edit was issued
        std::string measured = issued_later ? "after" : "-";
        if (*issued_at_reset != issued_before)
            measured = std::to_string(int(std::lround((double(reset_at) - double(*issued_at_reset)) / core_ps)));
        char one[80];
        snprintf(one, sizeof one, " %d(%s):%s%s", offset, measured.c_str(), ran ? "ran" : "not",
                 aborted ? "/aborted" : refused ? "/refused" : "/done");
        outcomes += one;
        if ((status & 1) || (ran && aborted) || (!ran && !aborted && !refused)) {
            wrong++;
            snprintf(text, sizeof text, "%s edit, core reset %d cycles from the issue: edit %s, TABLE_STATUS 0x%X",
                     name.c_str(), offset, ran ? "ran" : "did not run", status);
            fail(text);
        }
        // The model took the edit at its grant even when the reset dropped
        // it, so it is set to what the RTL holds. A plain write onto a valid
        // context entry is refused, hence the invalidate first.
        if (table == table_context) {
            ContextEntry entry = ContextEntry::unpack(readback.rdata);
            MgmtOp clear;
            clear.table = table_context;
            clear.code = code_invalidate;
            clear.index = unsigned(location);
            bench.model.management(clear);
            bench.model.write_context(unsigned(location), entry);
            runner.queue_pairs[qpn].host = entry.host;
        } else {
            MgmtOp held;
            held.table = table;
            held.code = code_write;
            held.index = index;
            held.data = readback.rdata;
            bench.model.management(held);
        }
    }
    snprintf(text, sizeof text, "%s edit, %d offsets: %u ran, %u reported aborted, %u against the rule", name.c_str(),
             highest - lowest + 1, ran_count, aborted_count, wrong);
    runner.notes.push_back(text);
    runner.notes.push_back(name + " edit, aimed offset (measured from the issue, - if never issued, after if issued "
                           "after the reset):outcome" + outcomes);
    if (!bench.wait_links(bench.sim.now + 80 * microseconds)) return false;
    return wrong == 0;
}

// Model flags in the order they were raised: requests as they are decided,
// management results as they are collected
void ResetCommands::note_flags() {
    while (results_seen < bench.model_results.size()) {
        const MgmtResult &result = bench.model_results[results_seen++];
        if (context_flag < 0 && result.ecc_flag >= 0) context_flag = result.ecc_flag;
    }
    if (results_seen > bench.model_results.size()) results_seen = bench.model_results.size();
}

void ResetCommands::watch_pool_store() {
    if (watching_pool) return;
    watching_pool = true;
    bench.sim.watch([this] {
        bool clock = ROOT->nvmeof_top__DOT__core_clk & 1;
        if (clock == core_clock) return;
        core_clock = clock;
        if (!clock) {
            if (pool_armed && (POOL(store_en) & 1)) {
                pool_armed = false;
                pool_pending = true;
                pool_address = POOL(store_addr);
            }
            return;
        }
        if (!pool_pending) return;
        // the store has landed on this edge
        pool_pending = false;
        // 36 slices of 4 bits, bit 4s of the stored word in slice s
        VlUnpacked<CData, 4096> *slices[36] = {
            POOL_SLICE(0),  POOL_SLICE(1),  POOL_SLICE(2),  POOL_SLICE(3),  POOL_SLICE(4),  POOL_SLICE(5),
            POOL_SLICE(6),  POOL_SLICE(7),  POOL_SLICE(8),  POOL_SLICE(9),  POOL_SLICE(10), POOL_SLICE(11),
            POOL_SLICE(12), POOL_SLICE(13), POOL_SLICE(14), POOL_SLICE(15), POOL_SLICE(16), POOL_SLICE(17),
            POOL_SLICE(18), POOL_SLICE(19), POOL_SLICE(20), POOL_SLICE(21), POOL_SLICE(22), POOL_SLICE(23),
            POOL_SLICE(24), POOL_SLICE(25), POOL_SLICE(26), POOL_SLICE(27), POOL_SLICE(28), POOL_SLICE(29),
            POOL_SLICE(30), POOL_SLICE(31), POOL_SLICE(32), POOL_SLICE(33), POOL_SLICE(34), POOL_SLICE(35)};
        for (unsigned bit : pool_bits) (*slices[bit / 4])[pool_address] ^= CData(1u << (bit % 4));
    });
}

// ecc context <qpn> <bit>[,<bit>] [neighbour]
//                                   bits 0 to 143 of the stored word
// ecc pool <bit>[,<bit>]            bits of the next 144-bit pool word stored
// ecc read|repair <qpn>             read the damaged location, or write
//                                   back the entry it held before
// ecc counts                        STAT 98, 99 against the model, 103, 104
// ecc flag                          ECC_FLAG against the model, then cleared
// ecc pool_flag                     POOL_ECC_FLAG, then cleared
bool ResetCommands::command_ecc(const Words &words) {
    const std::string what = words.at(0);
    if (what == "context") {
        uint32_t qpn = uint32_t(hex_number(words.at(1)));
        int location = bench.model.find_qp(qpn);
        if (location < 0 || (unsigned(location) & stash_flag)) return fail("QP not in a bucket");
        // With "neighbour" the next way of the same bucket is damaged, which
        // every request of the QP meets. ACK reads address the QP's own
        // location and never see it.
        if (runner.flag(words, "neighbour"))
            location = int((unsigned(location) & ~3u) | ((unsigned(location) + 1) & 3));
        unsigned way = unsigned(location) & 3;
        unsigned half = (unsigned(location) >> 11) & 1;
        unsigned bucket = (unsigned(location) >> 2) & 0x1FF;
        VlUnpacked<VlWide<5>, 512> *columns[8] = {WAY_RAM(0), WAY_RAM(1), WAY_RAM(2), WAY_RAM(3),
                                                  WAY_RAM(4), WAY_RAM(5), WAY_RAM(6), WAY_RAM(7)};
        auto &word = (*columns[half * 4 + way])[bucket];
        damaged[qpn] = {unsigned(location), bench.model.entry_at(unsigned(location))};
        for (unsigned bit : bit_list(words.at(2))) {
            if (bit >= 144) return fail("bit out of range");
            word[bit / 32] ^= 1u << (bit % 32);
            if (bench.plant != "ecc") bench.model.flip_ram_bit(unsigned(location), bit);
        }
        return true;
    }
    if (what == "read" || what == "repair") {
        auto found = damaged.find(uint32_t(hex_number(words.at(1))));
        if (found == damaged.end()) return fail("no damaged entry of that QP");
        MgmtOp op;
        op.table = table_context;
        op.code = what == "read" ? code_read : code_write;
        op.index = found->second.first;
        op.data = found->second.second.pack();
        if (what == "repair") damaged.erase(found);
        return bench.table_op(op);
    }
    if (what == "pool") {
        pool_bits = bit_list(words.at(1));
        unsigned halves_hit[2] = {0, 0};
        for (unsigned bit : pool_bits) halves_hit[bit / 72]++;
        bool double_error = halves_hit[0] == 2 || halves_hit[1] == 2;
        if (double_error) pool_uncorrectable++;
        else pool_corrected++;
        pool_armed = true;
        watch_pool_store();
        // The flag names the first failing word of the 16-byte read, and bits
        // 143 to 72 hold bytes 0 to 7. The word is completed once the store
        // address is known.
        pool_flag_expected = double_error ? (halves_hit[1] == 2 ? 0u : 1u) : 0xFFFFFFFFu;
        return true;
    }
    if (what == "counts") {
        struct Count {
            unsigned index;
            long expected;
        } counts[] = {{98, long(bench.model.counter(98))},
                      {99, long(bench.model.counter(99)) + bench.count_adjust[99]},
                      {103, pool_corrected},
                      {104, pool_uncorrectable}};
        bool good = true;
        std::string seen_text = "ECC counters:";
        for (const Count &count : counts) {
            uint32_t seen = bench.management.statistic(count.index);
            seen_text += " " + std::to_string(count.index) + "=" + std::to_string(seen);
            if (long(seen) != count.expected) {
                char text[96];
                snprintf(text, sizeof text, "statistics counter %u reads %u, expected %ld", count.index, seen,
                         count.expected);
                fail(text);
                good = false;
            }
        }
        runner.notes.push_back(seen_text);
        return good;
    }
    if (what == "flag") {
        uint32_t seen = bench.management.read(ecc_flag_address);
        uint32_t expected = context_flag < 0 ? 0 : (0x80000000u | unsigned(context_flag));
        bench.management.write(ecc_flag_address, 0x80000000u);
        context_flag = -1;
        if (seen != expected) {
            char text[96];
            snprintf(text, sizeof text, "ECC_FLAG reads 0x%08X, expected 0x%08X", seen, expected);
            return fail(text);
        }
        return true;
    }
    if (what == "pool_flag") {
        uint32_t seen = bench.management.read(pool_flag_address);
        uint32_t expected = 0;
        if (pool_flag_expected != 0xFFFFFFFFu) {
            unsigned unit = pool_address >> 2;
            unsigned word = 2 * (pool_address & 3) + pool_flag_expected;
            expected = 0x80000000u | (word << 10) | unit;
        }
        bench.management.write(pool_flag_address, 0x80000000u);
        pool_flag_expected = 0xFFFFFFFFu;
        if (seen != expected) {
            char text[96];
            snprintf(text, sizeof text, "POOL_ECC_FLAG reads 0x%08X, expected 0x%08X", seen, expected);
            return fail(text);
        }
        return true;
    }
    return fail("unknown ecc action " + what);
}

// mdio phy <address> | delay <ns> | write <phy> <reg> <value>
// | read <phy> <reg> <value> | busy_write <phy> <reg> <value>
// | phy_reset on|off | check
bool ResetCommands::command_mdio(const Words &words) {
    const std::string what = words.at(0);
    if (what == "phy") {
        if (phy) return fail("one PHY model only");
        phy.reset(new MdioPhy(bench.sim, number(words.at(1))));
        bench.sim.watch([this] { phy->observe(); });
        return true;
    }
    if (!phy) return fail("no PHY model, use mdio phy first");
    if (what == "delay") {
        phy->output_delay = Time(std::stod(words.at(1)) * nanoseconds);
        return true;
    }

    auto finish = [this](Time started, uint32_t &status) {
        status = 0x80000000u;
        for (int poll = 0; poll < 20 && (status >> 31); poll++) status = bench.management.read(mdio_status_address);
        if (status >> 31) return fail("MDIO still busy after 20 polls");
        (void)started;
        return true;
    };
    bool good = true;
    if (what == "write" || what == "read" || what == "busy_write") {
        unsigned address = number(words.at(1));
        unsigned reg_number = number(words.at(2));
        uint32_t value = uint32_t(hex_number(words.at(3)));
        bool read = what == "read";
        uint32_t command = (read ? 1u << 26 : 0u) | (address << 21) | (reg_number << 16) | (read ? 0u : value);
        uint64_t reads = phy->reads, writes = phy->writes;
        Time started = bench.sim.now;
        bench.management.write(mdio_command_address, command);
        if (what == "busy_write") {
            // a second command while the first is out must be ignored
            bench.management.write(mdio_command_address, command ^ 0xFFFF);
            if (!(bench.management.read(mdio_status_address) >> 31)) fail("MDIO_STATUS not busy during a frame");
        }
        uint32_t status;
        if (!finish(started, status)) return false;
        bench.sim.run_for(2 * microseconds);
        char text[160];
        bool present = address == phy->address && (bench.sim.top->phy_rst_n & 1);
        if (read) {
            uint32_t expected = present ? value : 0xFFFF;
            snprintf(text, sizeof text, "MDIO read of PHY %u register %u: 0x%04X, expected 0x%04X", address,
                     reg_number, status & 0xFFFF, expected);
            if ((status & 0xFFFF) != expected) good = fail(text);
            if (present && phy->reads != reads + 1) good = fail("the PHY saw no read frame");
        } else {
            uint64_t expected_writes = writes + (present ? 1 : 0);
            if (phy->writes != expected_writes) {
                snprintf(text, sizeof text, "PHY counted %llu writes, expected %llu", (unsigned long long)phy->writes,
                         (unsigned long long)expected_writes);
                good = fail(text);
            }
            if (present && reg_number != 2 && reg_number != 3 && phy->registers[reg_number] != value)
                good = fail("PHY register not written");
        }
        double frame_us = (phy->last_frame_end - phy->last_frame_start) / 1e6;
        if (present) {
            snprintf(text, sizeof text, "MDIO %s frame: %u preamble ones, %.2f us from start bit to last data bit", what.c_str(),
                     phy->preamble_seen, frame_us);
            runner.notes.push_back(text);
            if (phy->preamble_seen < 32) good = fail("preamble shorter than 32 bits");
        }
    } else if (what == "phy_reset") {
        uint32_t control = bench.management.read(reg::control);
        control = words.at(1) == "on" ? (control & ~(1u << 11)) : (control | (1u << 11));
        bench.management.write(reg::control, control);
        bench.sim.run_for(1 * microseconds);
        bool held = !(bench.sim.top->phy_rst_n & 1);
        if (held != (words.at(1) == "on")) good = fail("phy_rst_n does not follow CONTROL bit 11");
    } else if (what != "check") {
        return fail("unknown mdio action " + what);
    }
    for (const std::string &problem : phy->errors) good = fail(problem);
    phy->errors.clear();
    return good;
}

// word_reset <link> transmit|receive <us>: one direction's word clock domain
// reset alone, in whatever traffic the case has started. The transmit side
// is reset by its PLL losing lock, the receive side by the controller's
// clock stopping, each for <us>. At the first word clock edge after the
// domain's reset ends, the gearbox must take a whole word: on the transmit
// side the lanes are quiet up to one word period after that edge and then
// carry a training word, bit 0 first; on the receive side the deserialized
// word of that edge is the controller's training pattern on every lane. The
// link must then be lost once and trained once, and the units in flight are
// checked against the model by the controller as they are resent.
bool ResetCommands::command_word_reset(const Words &words) {
    unsigned link = number(words.at(0));
    bool transmit = words.at(1) == "transmit";
    Time hold = Time(std::stod(words.at(2)) * microseconds);
    LinkController &controller = *bench.links[link];
    uint64_t lost_before = bench.management.statistic(112 + 8 * link);
    uint64_t trained_before = bench.management.statistic(113 + 8 * link);
    const double word_ps = 1e6 / 150.0;

    // the release edge, the first edge after it and the word taken there
    struct Watch {
        bool in_reset = false;
        bool released = false;
        bool clock = false;
        int edges = 0;
        Time release_at = 0;
        Time first_at = 0;
        // receive gearbox word of each edge from the release on
        std::vector<uint32_t> words;
    };
    auto watch = std::make_shared<Watch>();
    bench.sim.watch([this, watch, link, transmit] {
        bool reset_n = transmit ? (LINK_PHY(link, transmit, sclk_rst_n) & 1) : (LINK_PHY(link, receive, sclk_rst_n) & 1);
        bool clock = transmit ? (LINK_PHY(link, transmit, sclk) & 1) : (LINK_PHY(link, receive, sclk) & 1);
        if (!reset_n) watch->in_reset = true;
        bool rising = clock && !watch->clock;
        bool falling = !clock && watch->clock;
        watch->clock = clock;
        // the receive gearbox's word of each edge, taken half a period later
        if (falling && !transmit && watch->released && watch->words.size() < 8)
            watch->words.push_back(LINK_PHY(link, receive, lanes));
        if (!watch->in_reset || watch->edges >= 2) return;
        if (rising && reset_n) {
            if (!watch->released) {
                watch->released = true;
                watch->release_at = bench.sim.now;
            } else {
                watch->first_at = bench.sim.now;
            }
            watch->edges++;
        }
    });

    if (transmit) {
        upset(link ? "link1" : "link0") = 1;
        if (!wait_signal([this, link] { return !(LINK_PHY(link, transmit, sclk_rst_n) & 1); }, 500 * nanoseconds,
                         "transmit word clock reset not asserted by the loss of PLL lock"))
            return false;
        bench.sim.run_for(hold);
        controller.lane_capture.clear();
        controller.capture_limit = 4096;
        upset(link ? "link1" : "link0") = 0;
    } else {
        controller.reboot(hold);
        if (!wait_signal([this, link] { return !(LINK_PHY(link, receive, sclk_rst_n) & 1); }, 2 * microseconds,
                         "receive word clock reset not asserted when the controller's clock stopped"))
            return false;
    }
    if (!bench.sim.run_until(bench.sim.now + hold + 20 * microseconds,
                             [watch, transmit] { return watch->edges >= 2 && (transmit || watch->words.size() >= 2); }))
        return fail("word clock reset never ended");
    bench.sim.run_for(200 * nanoseconds);
    controller.capture_limit = 0;

    bool planted = bench.plant == "first_word";
    char text[240];
    if (transmit) {
        // The word taken at the first edge after the release leaves on the
        // next word period, bit 0 at its first edge. The lanes and the
        // forwarded clock are quiet until then, and the controller then takes
        // one training word on every lane.
        const Time margin = 100;
        Time start = watch->first_at + (planted ? 0 : Time(word_ps)) - margin;
        std::string bits;
        unsigned quiet = 0, word_bits = 0, wrong = 0;
        for (const auto &sample : controller.lane_capture) {
            if (sample.first <= watch->release_at || sample.first >= start + Time(word_ps)) continue;
            bool in_word = sample.first >= start;
            unsigned expected = !in_word ? 0u : word_bits == 0 ? 0xFFu : 0u;
            if (in_word) word_bits++;
            else quiet++;
            if (sample.second != expected) wrong++;
            char one[8];
            snprintf(one, sizeof one, " %02X", sample.second);
            bits += one;
        }
        snprintf(text, sizeof text,
                 "link %u transmit: released at %.3f us, first word edge %.3f ns later, lanes from it:%s", link,
                 watch->release_at / 1e6, double(watch->first_at - watch->release_at) / 1e3, bits.c_str());
        runner.notes.push_back(text);
        if (wrong || word_bits != 4 || quiet != 0)
            fail("the first word taken after the transmit word clock reset is not the first word on the lanes");
    } else {
        auto training = [](uint32_t word) {
            unsigned nibble = word & 0xF;
            if (nibble != 1 && nibble != 2 && nibble != 4 && nibble != 8) return false;
            for (unsigned lane = 1; lane < 8; lane++)
                if (((word >> (4 * lane)) & 0xF) != nibble) return false;
            return true;
        };
        // words[0] is the release edge's, still from the reset
        uint32_t seen = watch->words.at(planted ? 0 : 1);
        std::string words_seen;
        for (uint32_t word : watch->words) {
            char one[12];
            snprintf(one, sizeof one, " %08X", word);
            words_seen += one;
        }
        snprintf(text, sizeof text, "link %u receive: released at %.3f us, gearbox words from the release edge on:%s",
                 link, watch->release_at / 1e6, words_seen.c_str());
        runner.notes.push_back(text);
        if (!training(seen))
            fail("the first word out of the receive gearbox after its reset is not the controller's training word");
    }

    if (!bench.wait_links(bench.sim.now + 100 * microseconds)) return false;
    uint64_t lost = bench.management.statistic(112 + 8 * link) - lost_before;
    uint64_t trained = bench.management.statistic(113 + 8 * link) - trained_before;
    snprintf(text, sizeof text, "link %u %s word clock reset: %llu loss and %llu training counted", link,
             transmit ? "transmit" : "receive", (unsigned long long)lost, (unsigned long long)trained);
    runner.notes.push_back(text);
    if (lost != 1 || trained != 1) return fail(text);
    return true;
}
