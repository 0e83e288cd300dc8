#include "cases_inject.h"

#include <algorithm>
#include <cstdio>

#include "cases.h"

using namespace refmodel;

namespace {

unsigned number(const std::string &text) { return unsigned(std::stoul(text, nullptr, 10)); }
uint64_t hex_number(const std::string &text) { return std::stoull(text, nullptr, 16); }

const uint16_t ecc_flag_address = 0x0021;
const uint16_t pool_flag_address = 0x0024;
const uint16_t inject_control = 0x0025;
const uint16_t inject_target = 0x0026;
const uint16_t inject_location = 0x0027;

const uint32_t inject_arm = 1u << 31;
const uint32_t inject_double = 1u << 2;
const uint32_t inject_refused = 1u << 6;

const char *state_names[4] = {"idle", "armed", "applied", "overwritten"};

// statistics the faults reach, in the order of statistic_base
const unsigned counted[8] = {98, 99, 103, 104, 144, 110, 107, 111};

}  // namespace

InjectCommands::InjectCommands(TopBench &bench_, CaseRunner &runner_) : bench(bench_), runner(runner_) {}

bool InjectCommands::handles(const std::string &command) const { return command == "inject" || command == "poison"; }

bool InjectCommands::run(const std::string &command, const Words &words) {
    if (command == "inject") return command_inject(words);
    if (command == "poison") return command_poison(words);
    return fail("unknown command " + command);
}

bool InjectCommands::fail(const std::string &text) { return runner.fail(text); }

// a QPN in the table, or "at <hex location>"
int InjectCommands::location_of(const std::string &text) {
    if (text.rfind("0x", 0) == 0) return int(hex_number(text.substr(2)));
    return bench.model.find_qp(uint32_t(hex_number(text)));
}

// inject arm context|cnp <qpn>|0x<location> [double] [refused]
// inject arm pool <qpn> [double], inject arm crc <link> [double] [refused]
// inject disarm
// inject state idle|armed|applied|overwritten [refused] [location <hex>]
// inject read | repair          a management read of the armed location, or a
//                               write of the entry it held when armed
// inject write <qpn>            a masked write of the QP's host, which
//                               applies an armed context fault there
// inject ecc_flag <hex>|none    ECC_FLAG, then cleared
// inject pool_flag              POOL_ECC_FLAG against INJECT_LOCATION, cleared
// inject mark | counts <98> <99> <103> <104> <144> <naks> <resends> <timeouts>
// inject crc_seen <link>        the controller's bad frame is INJECT_LOCATION's seq
// inject two_ports <qpn> <port a> <port b> <cycles>
bool InjectCommands::command_inject(const Words &words) {
    const std::string what = words.at(0);
    if (what == "arm") return arm(words);
    if (what == "state") return check_state(words);
    if (what == "write") return write_location(words);
    if (what == "two_ports") return two_ports(words);
    if (what == "counts" || what == "mark") return check_counts(words);
    if (what == "disarm") {
        bench.management.write(inject_control, target);
        bench.model.inject_disarm();
        armed = false;
        return true;
    }
    if (what == "read") {
        // a management read of the armed location, which a damaged tag
        // would hide from a read by QPN
        MgmtOp op;
        op.table = table_context;
        op.code = code_read;
        op.index = location;
        MgmtResult result;
        if (!bench.table_op(op, &result)) return false;
        std::string value;
        if (runner.option(words, "status", value) && result.status != number(value)) {
            char text[96];
            snprintf(text, sizeof text, "read of location 0x%04X returned status %u, expected %s", location,
                     result.status, value.c_str());
            return fail(text);
        }
        return true;
    }
    if (what == "repair") {
        // the entry as it was when the fault was armed, written back
        MgmtOp op;
        op.table = table_context;
        op.code = code_write;
        op.index = location;
        op.data = saved_entry.pack();
        return bench.table_op(op);
    }
    if (what == "ecc_flag") {
        uint32_t seen = bench.management.read(ecc_flag_address);
        uint32_t expected = 0;
        if (words.at(1) == "model") {
            // the first flag the model's management results raised since the
            // last check, which the register holds until it is cleared
            int flagged = -1;
            for (size_t i = results_checked; i < bench.model_results.size() && flagged < 0; i++)
                flagged = bench.model_results[i].ecc_flag;
            expected = flagged < 0 ? 0 : 0x80000000u | unsigned(flagged);
        } else if (words.at(1) != "none") {
            expected = 0x80000000u | uint32_t(hex_number(words.at(1)));
        }
        bench.management.write(ecc_flag_address, 0x80000000u);
        results_checked = bench.model_results.size();
        if (seen == expected) return true;
        char text[96];
        snprintf(text, sizeof text, "ECC_FLAG reads 0x%08X, expected 0x%08X", seen, expected);
        return fail(text);
    }
    if (what == "pool_flag") {
        uint32_t seen = bench.management.read(pool_flag_address);
        uint32_t where = bench.management.read(inject_location);
        uint32_t expected = words.size() > 1 && words[1] == "none" ? 0 : 0x80000000u | (where & 0x1FFF);
        bench.management.write(pool_flag_address, 0x80000000u);
        char text[120];
        snprintf(text, sizeof text, "POOL_ECC_FLAG reads 0x%08X, expected 0x%08X (INJECT_LOCATION 0x%08X)", seen,
                 expected, where);
        runner.notes.push_back(text);
        if (seen != expected) return fail(text);
        return true;
    }
    if (what == "crc_seen") {
        unsigned which = number(words.at(1));
        LinkController &controller = *bench.links[which];
        uint32_t where = bench.management.read(inject_location) & 0xFFF;
        if (bench.plant == "inject_crc") where++;
        size_t seen = controller.crc_faults_seen.size() - crc_faults_base[which];
        char text[160];
        snprintf(text, sizeof text, "link %u: %zu frames with a bad CRC taken as injected, INJECT_LOCATION seq %u", which,
                 seen, where);
        runner.notes.push_back(text);
        if (seen != 1 || controller.crc_faults_seen.back() != where) return fail(text);
        return true;
    }
    return fail("unknown inject action " + what);
}

bool InjectCommands::arm(const Words &words) {
    const std::string kind = words.at(1);
    bool refused = runner.flag(words, "refused");
    unsigned value = 0;
    if (kind == "context" || kind == "cnp") {
        int where = location_of(words.at(2));
        if (where < 0) return fail("no location for " + words.at(2));
        value = unsigned(where);
        target = kind == "context" ? 0 : 2;
    } else if (kind == "pool") {
        value = unsigned(hex_number(words.at(2)));
        target = 1;
    } else if (kind == "crc") {
        value = number(words.at(2));
        target = 3;
    } else {
        return fail("inject arm context, pool, cnp or crc");
    }
    bool wants_double = runner.flag(words, "double");

    uint32_t before = bench.management.read(inject_control);
    bench.management.write(inject_target, value);
    bench.management.write(inject_control, inject_arm | (wants_double ? inject_double : 0) | target);
    // the model takes the arm for the operations given to it from now on
    bool model_armed = bench.model.inject_arm(target, value, wants_double);
    uint32_t after = bench.management.read(inject_control);
    unsigned state = (after >> 4) & 3;
    char text[160];
    snprintf(text, sizeof text, "INJECT_CONTROL 0x%08X after arming %s 0x%X%s (0x%08X before)", after, kind.c_str(), value,
             wants_double ? " with two bits" : "", before);
    runner.notes.push_back(text);
    if (model_armed == refused) return fail("the model and the case disagree on the refusal: " + std::string(text));

    if (refused) {
        // nothing armed and the state as before
        if (!(after & inject_refused) || state != ((before >> 4) & 3)) return fail("arming not refused: " + std::string(text));
        return true;
    }
    if ((after & inject_refused) || state != 1 || (after & 3) != target) return fail(text);
    armed = true;
    if (target == 0 || target == 2) {
        location = value;
        saved_entry = bench.model.entry_at(value);
    }
    if (target == 1) qpn = value;
    if (target == 3) {
        link = value;
        crc_faults_base[link] = bench.links[link]->crc_faults_seen.size();
    }
    return true;
}

// state <name> [location <hex>]
bool InjectCommands::check_state(const Words &words) {
    uint32_t control = bench.management.read(inject_control);
    uint32_t where = bench.management.read(inject_location);
    unsigned state = (control >> 4) & 3;
    if (bench.plant == "inject_state") state ^= 1;
    char text[160];
    snprintf(text, sizeof text, "INJECT_CONTROL 0x%08X (%s), INJECT_LOCATION 0x%08X", control, state_names[state], where);
    runner.notes.push_back(text);
    // the model's state and location too; a pool fault's unit is the
    // image's own numbering, so only its word is compared
    const InjectStatus &model_status = bench.model.inject_status();
    uint32_t model_where = model_status.location;
    uint32_t compared = target == 1 ? where & ~0x3FFu : where;
    bool good = words.at(1) == state_names[state] && model_status.state == state &&
                (state < 2 || compared == model_where) && model_status.refused == bool(control & inject_refused);
    if (!good) {
        char more[120];
        snprintf(more, sizeof more, "; the model: state %s, location 0x%08X, refused %d", state_names[model_status.state & 3],
                 model_where, model_status.refused);
        runner.notes.push_back(text + std::string(more));
    }
    std::string value;
    if (runner.option(words, "location", value)) {
        // a hex location, or "here" for the armed location
        uint32_t expected = value == "here" ? location : uint32_t(hex_number(value));
        if (where != expected) good = false;
    }
    if (runner.flag(words, "refused") != bool(control & inject_refused)) good = false;
    if (!good) return fail(text);
    return true;
}

// A masked write of the host field, which applies a context fault armed on
// the location in the image and in the model alike
bool InjectCommands::write_location(const Words &words) {
    uint32_t written_qpn = uint32_t(hex_number(words.at(1)));
    int where = bench.model.find_qp(written_qpn);
    if (where < 0) return fail("QP not in the table");
    ContextEntry entry = bench.model.entry_at(unsigned(where));
    MgmtOp op;
    op.table = table_context;
    op.code = code_masked_write;
    op.index = unsigned(where);
    ContextEntry field;
    field.host = entry.host;
    op.data = field.pack();
    ContextEntry mask;
    mask.host = 0xFF;
    op.mask = mask.pack();
    return bench.table_op(op);
}

// two_ports <qpn> <port a> <port b> <cycles>: a capsule of the QP on each
// port, b's frame starting the given core_clk cycles after a's, so that
// their pool words are stored that far apart
bool InjectCommands::two_ports(const Words &words) {
    uint32_t target_qpn = uint32_t(hex_number(words.at(1)));
    unsigned first = number(words.at(2));
    unsigned second = number(words.at(3));
    unsigned cycles = number(words.at(4));
    int place = bench.model.find_qp(target_qpn);
    if (place < 0) return fail("QP not in the table");
    uint32_t psn = bench.model.entry_at(unsigned(place)).expected_psn;
    double start = bench.sim.now / 1e6 + 2.0;
    double offset = cycles * bench.core_period_ps() / 1e6;
    char text[96];
    snprintf(text, sizeof text, "send %u %06X %06X at %.6f", first, target_qpn, psn, start);
    if (!runner.run_line(text)) return false;
    auto frame_a = runner.last_frame;
    snprintf(text, sizeof text, "send %u %06X %06X at %.6f", second, target_qpn, (psn + 1) & 0xFFFFFF, start + offset);
    if (!runner.run_line(text)) return false;
    auto frame_b = runner.last_frame;
    if (!bench.drain(bench.sim.now + 300 * microseconds)) return fail("not drained after the two-port frames");
    snprintf(text, sizeof text, "frames ended %.1f ns apart, verdicts %s and %s",
             (double(frame_b->end) - double(frame_a->end)) / 1e3, verdict_name(frame_a->outcome.verdict),
             verdict_name(frame_b->outcome.verdict));
    runner.notes.push_back(text);

    // Exactly one pool word took the fault. If its unit went to the link it
    // was poisoned there and POOL_ECC_FLAG names INJECT_LOCATION, and if its
    // frame was dropped nothing was poisoned and the flag is clear.
    uint32_t control = bench.management.read(inject_control);
    uint32_t where = bench.management.read(inject_location);
    uint32_t flag = bench.management.read(pool_flag_address);
    bench.management.write(pool_flag_address, 0x80000000u);
    unsigned link_of_qp = bench.model.entry_at(unsigned(place)).queue / 32;
    LinkController &controller = *bench.links[link_of_qp];
    unsigned seqs = 0;
    for (auto &entry : controller.poisoned_qpn) {
        const auto &before = poisoned_at_mark[link_of_qp];
        if (std::find(before.begin(), before.end(), entry.first) == before.end() && entry.second == target_qpn) seqs++;
    }
    unsigned state = (control >> 4) & 3;
    bool both_accepted = frame_a->outcome.verdict == verdict_accept && frame_b->outcome.verdict == verdict_accept;
    char report[200];
    snprintf(report, sizeof report,
             "two ports: INJECT_CONTROL 0x%08X (%s), INJECT_LOCATION 0x%08X, POOL_ECC_FLAG 0x%08X, %u units poisoned",
             control, state_names[state], where, flag, seqs);
    runner.notes.push_back(report);
    bool reported = state == 2 && seqs == 1 && flag == (0x80000000u | (where & 0x1FFF));
    bool dropped = state == 2 && seqs == 0 && flag == 0 && !both_accepted;
    bool overwritten = state == 3 && seqs == 0 && flag == 0;
    if (bench.plant == "inject_two_ports") reported = dropped = overwritten = false;
    if (!reported && !dropped && !overwritten) return fail(report);
    return true;
}

// mark: statistics and controller figures now. counts: the change of each
// since the mark, "-" to skip one, "poisoned" for the poisoned frames the
// controllers saw.
bool InjectCommands::check_counts(const Words &words) {
    if (words.at(0) == "mark") {
        for (unsigned i = 0; i < 8; i++) {
            unsigned index = counted[i];
            if (i >= 5) index += 8 * link;
            statistic_base[i] = bench.management.statistic(index);
        }
        for (unsigned each = 0; each < 2; each++) {
            naks_base[each] = bench.links[each]->naks_sent;
            resends_base[each] = bench.links[each]->units_old;
        }
        return true;
    }
    static const char *names[8] = {"context corrected",  "context uncorrectable", "pool corrected",
                                   "pool uncorrectable", "CNP parity",            "NAKs received",
                                   "unit frames resent", "replay timeouts"};
    bool good = true;
    std::string seen = "since the mark:";
    for (unsigned i = 0; i < 8; i++) {
        unsigned index = counted[i];
        if (i >= 5) index += 8 * link;
        long delta = long(bench.management.statistic(index)) - long(statistic_base[i]);
        seen += " " + std::string(names[i]) + " " + std::to_string(delta) + ",";
        if (i + 1 >= words.size() || words[i + 1] == "-") continue;
        long expected = 0;
        const std::string &want = words[i + 1];
        if (want == "model") {
            // the model holds the whole count, so the change is taken from it
            expected = long(bench.model.counter(index)) + bench.count_adjust[index] - long(statistic_base[i]);
        } else if (want == "naks") {
            expected = long(bench.links[link]->naks_sent - naks_base[link]);
        } else {
            expected = std::stol(want);
        }
        if (delta != expected) {
            char text[120];
            snprintf(text, sizeof text, "statistics counter %u (%s) moved by %ld, expected %ld", index, names[i], delta,
                     expected);
            good = fail(text);
        }
    }
    runner.notes.push_back(seen);
    return good;
}

// poison plant <port>
// poison mark
// poison check <link> <seqs> <frames> qpn <hex>   poisoned units on the link
//                                                 since the mark
// poison counts <link>    STAT(104) and STAT(122 + l) against the poisoned
//                         frames the controllers saw since the mark
bool InjectCommands::command_poison(const Words &words) {
    const std::string what = words.at(0);
    if (what == "mark") {
        for (unsigned each = 0; each < 2; each++) {
            LinkController &controller = *bench.links[each];
            poisoned_base[each] = controller.poisoned_frames;
            poisoned_at_mark[each].clear();
            for (auto &entry : controller.poisoned_qpn) poisoned_at_mark[each].push_back(entry.first);
        }
        statistic_base[0] = bench.management.statistic(104);
        statistic_base[1] = bench.management.statistic(122);
        statistic_base[2] = bench.management.statistic(123);
        return true;
    }
    if (what == "plant") {
        // Two check bits of bytes 8 to 15 of the next pool word stored, the
        // first word of the next frame from the port, so the unit goes out
        // as stored and only its mark tells of the damage
        unsigned port = number(words.at(1));
        if (!runner.run_line("ecc pool 66,69")) return false;
        PoolFault fault;
        fault.word = 1;
        fault.check_bits = (1u << 2) | (1u << 5);
        if (bench.plant != "poison_model") bench.model.plant_pool_fault(port, 0, fault);
        return true;
    }
    if (what == "check") {
        unsigned which = number(words.at(1));
        unsigned seqs_expected = number(words.at(2));
        unsigned frames_expected = number(words.at(3));
        LinkController &controller = *bench.links[which];
        std::string value;
        uint32_t wanted_qpn = runner.option(words, "qpn", value) ? uint32_t(hex_number(value)) : 0xFFFFFFFF;
        unsigned seqs = 0;
        std::string list;
        bool qpn_good = true;
        for (auto &entry : controller.poisoned_qpn) {
            const auto &before = poisoned_at_mark[which];
            if (std::find(before.begin(), before.end(), entry.first) != before.end()) continue;
            seqs++;
            char one[48];
            snprintf(one, sizeof one, " seq %u QPN 0x%06X", entry.first, entry.second);
            list += one;
            if (wanted_qpn != 0xFFFFFFFF && entry.second != wanted_qpn) qpn_good = false;
        }
        uint64_t frames = controller.poisoned_frames - poisoned_base[which];
        if (bench.plant == "poison" && frames) frames--;
        char text[200];
        snprintf(text, sizeof text, "link %u: %u units poisoned in %llu frames since the mark:%s", which, seqs,
                 (unsigned long long)frames, list.c_str());
        runner.notes.push_back(text);
        if (seqs != seqs_expected || frames != frames_expected || !qpn_good) return fail(text);
        return true;
    }
    if (what == "counts") {
        uint64_t frames[2] = {bench.links[0]->poisoned_frames - poisoned_base[0],
                              bench.links[1]->poisoned_frames - poisoned_base[1]};
        long uncorrectable = long(bench.management.statistic(104)) - long(statistic_base[0]);
        long sent[2] = {long(bench.management.statistic(122)) - long(statistic_base[1]),
                        long(bench.management.statistic(123)) - long(statistic_base[2])};
        char text[200];
        snprintf(text, sizeof text,
                 "poisoned frames seen %llu and %llu, STAT(122) %ld, STAT(123) %ld, pool uncorrectable STAT(104) %ld",
                 (unsigned long long)frames[0], (unsigned long long)frames[1], sent[0], sent[1], uncorrectable);
        runner.notes.push_back(text);
        if (sent[0] != long(frames[0]) || sent[1] != long(frames[1]) || uncorrectable != long(frames[0] + frames[1]))
            return fail(text);
        return true;
    }
    return fail("unknown poison action " + what);
}
