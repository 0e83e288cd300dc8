#include "cases.h"
#include "cases_reset.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <set>
#include <sstream>

using namespace refmodel;

namespace {

uint64_t hex_number(const std::string &text) { return std::stoull(text, nullptr, 16); }
unsigned number(const std::string &text) { return unsigned(std::stoul(text, nullptr, 10)); }

const std::map<std::string, int> verdict_names = {
    {"accept", verdict_accept},       {"refused", verdict_accept_refused},
    {"duplicate", verdict_duplicate}, {"out_of_sequence", verdict_out_of_sequence},
    {"rnr", verdict_rnr},             {"invalid", verdict_invalid},
    {"drop", verdict_drop},           {"ignored", verdict_ignored},
};

const std::map<std::string, int> kind_names = {
    {"none", kind_none}, {"ack", kind_ack}, {"nak_sequence", kind_nak_sequence},
    {"nak_invalid", kind_nak_invalid}, {"rnr", kind_rnr},
};

const std::map<std::string, uint8_t> write_opcodes = {
    {"first", op_write_first}, {"middle", op_write_middle}, {"last", op_write_last}, {"only", op_write_only},
};

}  // namespace

bool CaseRunner::fail(const std::string &text) {
    char where[160];
    snprintf(where, sizeof where, "%s:%d: ", file.c_str(), line_number);
    bench.error(where + text);
    return false;
}

bool CaseRunner::option(const Words &words, const std::string &key, std::string &value) const {
    for (size_t i = 0; i + 1 < words.size(); i++)
        if (words[i] == key) {
            value = words[i + 1];
            return true;
        }
    return false;
}

bool CaseRunner::flag(const Words &words, const std::string &key) const {
    return std::find(words.begin(), words.end(), key) != words.end();
}

bool CaseRunner::run_file(const std::string &path) {
    std::ifstream in(path);
    if (!in) {
        bench.error("cannot open " + path);
        return false;
    }
    file = path;
    std::string line;
    bool good = true;
    while (std::getline(in, line)) {
        line_number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
        if (!run_line(line)) {
            good = false;
            if (bench.errors.size() > 50) break;
        }
        notes.insert(notes.end(), bench.notes.begin(), bench.notes.end());
        bench.notes.clear();
        if (bench.management.spi.timed_out) {
            fail("SPI access timed out, stopping");
            return false;
        }
    }
    return good;
}

RequestSpec CaseRunner::request(unsigned port, uint32_t qpn, uint32_t psn, uint8_t opcode) {
    QueuePairInfo info;
    auto found = queue_pairs.find(qpn);
    if (found != queue_pairs.end()) info = found->second;
    RequestSpec spec;
    spec.dst_mac = bench.port_mac[port];
    spec.dst_ip = bench.port_ip[port];
    spec.src_mac = hosts.count(info.host) ? hosts[info.host].first : 0x0C42A1000001ull;
    spec.src_ip = hosts.count(info.host) ? hosts[info.host].second : 0x0A000101;
    spec.udp_source = uint16_t(0xC000 | (psn & 0x3FFF));
    spec.dest_qp = qpn;
    spec.psn = psn;
    spec.opcode = opcode;
    spec.pkey = pkeys[info.pkey_index & 15];
    if (std::find(ports_used.begin(), ports_used.end(), port) == ports_used.end()) ports_used.push_back(port);
    return spec;
}

uint32_t CaseRunner::expected_psn(uint32_t qpn) {
    int location = bench.model.find_qp(qpn);
    return location < 0 ? 0 : bench.model.entry_at(unsigned(location)).expected_psn;
}

bool CaseRunner::run_line(const std::string &line) {
    std::istringstream in(line);
    std::string command;
    in >> command;
    Words words;
    for (std::string word; in >> word;) words.push_back(word);

    try {
        if (command == "setup") return command_setup();
        if (command == "port") {
            bench.set_port(number(words.at(0)), hex_number(words.at(1)), uint32_t(hex_number(words.at(2))));
            return true;
        }
        if (command == "apply") return bench.apply_config();
        if (command == "pkey") {
            MgmtOp op;
            op.table = table_pkey;
            op.code = code_write;
            op.index = number(words.at(0));
            op.data.low = hex_number(words.at(1)) & 0xFFFF;
            pkeys[op.index & 15] = uint16_t(op.data.low);
            return bench.table_op(op);
        }
        if (command == "host") {
            unsigned index = number(words.at(0));
            uint64_t mac = hex_number(words.at(1));
            uint32_t ip = uint32_t(hex_number(words.at(2)));
            hosts[index] = {mac, ip};
            MgmtOp op;
            op.table = table_host;
            op.code = code_write;
            op.index = index;
            op.data.low = mac | (uint64_t(ip) << 48);
            op.data.high = ip >> 16;
            return bench.table_op(op);
        }
        if (command == "namespace") {
            MgmtOp op;
            op.table = table_namespace;
            op.code = code_write;
            op.index = number(words.at(0)) - 1;
            op.data.low = (number(words.at(1)) << 1) | (flag(words, "invalid") ? 0u : 1u);
            return bench.table_op(op);
        }
        if (command == "access") {
            unsigned nsid = number(words.at(0));
            unsigned host = number(words.at(1));
            MgmtOp read;
            read.table = table_access;
            read.code = code_read;
            read.index = 2 * (nsid - 1) + host / 128;
            MgmtResult row;
            if (!bench.table_op(read, &row)) return false;
            MgmtOp op = read;
            op.code = code_write;
            op.data = row.rdata;
            uint64_t &word = (host % 128) < 64 ? op.data.low : op.data.high;
            uint64_t bit = uint64_t(1) << (host % 64);
            word = flag(words, "deny") ? (word & ~bit) : (word | bit);
            return bench.table_op(op);
        }
        if (command == "limit") {
            unsigned queue = number(words.at(0));
            unsigned limit = number(words.at(1));
            bench.management.set_queue_limit(queue, limit);
            bench.model.set_queue_limit(queue, limit);
            bench.queue_limits[queue] = limit;
            return true;
        }
        if (command == "rnr") {
            bench.management.set_rnr_timer(number(words.at(0)));
            bench.model.set_rnr_timer(number(words.at(0)));
            bench.rnr_timer = number(words.at(0));
            return true;
        }
        if (command == "qp") return command_qp(words);
        if (command == "collisions") return command_collisions(words);
        if (command == "links") return bench.wait_links(bench.sim.now + 60 * microseconds);
        if (command == "send") return command_send(words);
        if (command == "write") return command_write(words);
        if (command == "burst") return command_burst(words);
        if (command == "stream") return command_stream(words);
        if (command == "spread") return command_spread(words);
        if (command == "rate") return command_rate(words);
        if (command == "expect") return command_expect(words);
        if (command == "wait") {
            bench.sim.run_for(Time(std::stod(words.at(0)) * microseconds));
            return true;
        }
        if (command == "drain") {
            double limit = words.empty() ? 300.0 : std::stod(words.at(0));
            return bench.drain(bench.sim.now + Time(limit * microseconds));
        }
        if (command == "stats") return bench.check_statistics(ports_used);
        if (command == "decided") {
            if (bench.run_until_decided(bench.sim.now + 200 * microseconds)) return true;
            return fail("frames still undecided after 200 us");
        }
        if (command == "show") {
            std::string text = "counters:";
            for (const std::string &word : words)
                text += " " + word + "=" + std::to_string(bench.management.statistic(number(word)));
            notes.push_back(text);
            return true;
        }
        if (command == "mgmt") return command_mgmt(words);
        if (command == "link") return command_link(words);
        if (command == "reset") return command_reset(words);
        if (command == "latency") return command_latency(words);
        if (command == "sweep_ports") return command_sweep_ports(words);
        if (command == "sweep_mgmt") return command_sweep_mgmt(words);
        if (traffic.handles(command)) return traffic.run(command, words);
        if (table.handles(command)) return table.run(command, words);
        if (ecn.handles(command)) return ecn.run(command, words);
        if (lane.handles(command)) return lane.run(command, words);
        if (inject.handles(command)) return inject.run(command, words);
        if (pool.handles(command)) return pool.run(command, words);
        if (!reset_commands) reset_commands = std::make_shared<ResetCommands>(bench, *this);
        if (reset_commands->handles(command)) return reset_commands->run(command, words);
    } catch (const std::exception &problem) {
        return fail("cannot read '" + line + "': " + problem.what());
    }
    return fail("unknown command '" + command + "'");
}

// Ports 0 to 7, two P_Keys, hosts 7 and 8, namespaces 1 (link 0) and 2
// (link 1) open to host 7, namespace 3 not valid
bool CaseRunner::command_setup() {
    for (unsigned port = 0; port < 8; port++) bench.set_port(port, 0x020000000000ull + port, 0x0A000000u + port);
    if (!bench.apply_config()) return false;
    const char *lines[] = {
        "pkey 0 ffff",
        "pkey 1 8001",
        "host 7 0c42a1000007 0a000107",
        "host 8 0c42a1000008 0a000108",
        "namespace 1 0",
        "namespace 2 1",
        "namespace 3 0 invalid",
        "access 1 7",
        "access 2 7",
    };
    for (const char *text : lines)
        if (!run_line(text)) return false;
    return true;
}

bool CaseRunner::command_qp(const Words &words) {
    uint32_t qpn = uint32_t(hex_number(words.at(0)));
    std::string value;
    ContextEntry entry;
    entry.valid = true;
    entry.qpn = qpn;
    entry.expected_psn = option(words, "psn", value) ? uint32_t(hex_number(value)) : 0;
    entry.queue = option(words, "queue", value) ? number(value) : 0;
    entry.remote_qpn = option(words, "remote", value) ? uint32_t(hex_number(value)) : (qpn ^ 0x800000);
    entry.host = option(words, "host", value) ? number(value) : 7;
    entry.pkey_index = option(words, "pkey_index", value) ? number(value) : 0;
    int forced = option(words, "at", value) ? int(hex_number(value)) : -1;

    int location = bench.place_qp(entry, forced);
    if (location < 0) {
        if (flag(words, "full")) return true;
        return fail("no place for the QP");
    }
    if (flag(words, "full")) return fail("the QP found a place although its buckets and the stash are full");
    QueuePairInfo &info = queue_pairs[qpn];
    info.host = entry.host;
    info.pkey_index = entry.pkey_index;
    info.queue = entry.queue;
    info.remote = entry.remote_qpn;
    info.location = location;
    return true;
}

// QPNs that share both buckets with the base fill its two buckets and then
// the stash. With "h0" they share only the half 0 bucket, and with "half1"
// only the half 1 bucket, where they are placed by hand. With "traffic"
// every one that found a place gets one capsule on a rotating port.
bool CaseRunner::command_collisions(const Words &words) {
    uint32_t base = uint32_t(hex_number(words.at(0)));
    unsigned count = number(words.at(1));
    std::string value;
    unsigned queue = option(words, "queue", value) ? number(value) : 0;
    bool only_h0 = flag(words, "h0");
    bool half1 = flag(words, "half1");

    std::vector<uint32_t> found;
    for (uint32_t qpn = 1; qpn < (1u << 24) && found.size() < count; qpn++) {
        if (qpn == base || bench.model.find_qp(qpn) >= 0) continue;
        bool same0 = hash0(qpn) == hash0(base);
        bool same1 = hash1(qpn) == hash1(base);
        if (half1 ? (same1 && !same0) : only_h0 ? (same0 && !same1) : (same0 && same1)) found.push_back(qpn);
    }

    unsigned placed = 0;
    for (uint32_t qpn : found) {
        char text[160];
        if (half1) {
            int free_way = -1;
            for (unsigned way = 0; way < context_ways && free_way < 0; way++)
                if (!bench.model.entry_at(bucket_location(1, hash1(base), way)).valid) free_way = int(way);
            if (free_way < 0) break;
            snprintf(text, sizeof text, "qp %06X psn 0 queue %u at %X", qpn, queue,
                     bucket_location(1, hash1(base), unsigned(free_way)));
        } else {
            snprintf(text, sizeof text, "qp %06X psn 0 queue %u", qpn, queue);
        }
        bool stash_full = true;
        for (unsigned slot = 0; slot < stash_slots; slot++)
            if (!bench.model.entry_at(stash_location(slot)).valid) stash_full = false;
        bool buckets_full = true;
        for (unsigned way = 0; way < context_ways; way++)
            if (!bench.model.entry_at(bucket_location(0, hash0(qpn), way)).valid ||
                !bench.model.entry_at(bucket_location(1, hash1(qpn), way)).valid)
                buckets_full = false;
        if (!half1 && stash_full && buckets_full) {
            std::string full_line = std::string(text) + " full";
            if (!run_line(full_line)) return false;
            notes.push_back("placement of a further colliding QP refused with both buckets and the stash full");
            continue;
        }
        if (!run_line(text)) return false;
        placed++;
    }
    if (found.size() < count) return fail("not enough colliding QPNs");
    notes.push_back(std::to_string(placed) + " colliding QPs placed from 0x" + words.at(0));

    if (flag(words, "traffic"))
        for (size_t i = 0; i < found.size(); i++) {
            if (bench.model.find_qp(found[i]) < 0) continue;
            char text[96];
            snprintf(text, sizeof text, "send %zu %06X 0", i % 8, found[i]);
            if (!run_line(text) || !run_line("expect accept")) return false;
        }
    return true;
}

bool CaseRunner::command_send(const Words &words) {
    unsigned port = number(words.at(0));
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    uint32_t psn = words.at(2) == "next" ? expected_psn(qpn) : uint32_t(hex_number(words.at(2)));
    std::string value;
    uint8_t opcode = option(words, "opcode", value) ? uint8_t(hex_number(value)) : op_send_only;
    RequestSpec spec = request(port, qpn, psn, opcode);
    unsigned nsid = option(words, "nsid", value) ? number(value) : 1;
    size_t length = option(words, "len", value) ? number(value) : 64;
    if (opcode_has_reth(opcode)) {
        spec.reth_va = 0x0000100000002000ull + psn;
        spec.reth_rkey = 0x11223344;
        spec.reth_length = uint32_t(length);
        spec.payload.resize(length);
        for (size_t i = 0; i < length; i++) spec.payload[i] = uint8_t(i * 5 + psn);
    } else {
        spec.payload = make_capsule(nsid, length, uint8_t(psn * 3 + port));
    }
    if (option(words, "pkey", value)) spec.pkey = uint16_t(hex_number(value));
    if (option(words, "pad", value)) spec.pad_count = uint8_t(number(value));
    if (flag(words, "vlan")) {
        spec.vlan = true;
        spec.vlan_tci = 0x0123;
    }
    if (flag(words, "ce")) set_ecn_ce(spec);
    if (option(words, "fault", value)) {
        if (value == "fcs") spec.corrupt_fcs = true;
        else if (value == "icrc") spec.corrupt_icrc = true;
        else if (value == "ipsum") spec.bad_ip_checksum = true;
        else if (value == "udplen") spec.udp_length_delta = 2;
        else if (value == "oversize") spec.oversize_to = 1530;
        else if (value == "notmine") spec.dst_mac ^= 0x100;
        else if (value == "version") spec.transport_version = 1;
        else return fail("unknown fault " + value);
    }
    if (option(words, "runt", value)) spec.truncate_to = number(value);

    Time earliest = 0;
    if (option(words, "at", value)) earliest = Time(std::stod(value) * microseconds);
    if (option(words, "in", value)) earliest = bench.sim.now + Time(std::stod(value) * microseconds);
    last_frame = bench.send(port, build_request(spec), earliest);
    return true;
}

bool CaseRunner::command_write(const Words &words) {
    auto opcode = write_opcodes.find(words.at(3));
    if (opcode == write_opcodes.end()) return fail("unknown write kind " + words.at(3));
    Words send_words = {words.at(0), words.at(1), words.at(2), "opcode"};
    char code[8];
    snprintf(code, sizeof code, "%x", opcode->second);
    send_words.push_back(code);
    send_words.push_back("len");
    send_words.push_back(words.at(4));
    for (size_t i = 5; i < words.size(); i++) send_words.push_back(words[i]);
    return command_send(send_words);
}

// Back-to-back capsules of one QP on one port, from its expected PSN. Words
// after the count go to every send.
bool CaseRunner::command_burst(const Words &words) {
    unsigned port = number(words.at(0));
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    unsigned count = number(words.at(2));
    std::string extra;
    for (size_t i = 3; i < words.size(); i++) extra += " " + words[i];
    uint32_t psn = expected_psn(qpn);
    for (unsigned i = 0; i < count; i++) {
        char text[96];
        snprintf(text, sizeof text, "send %u %06X %06X", port, qpn, (psn + i) & 0xFFFFFF);
        if (!run_line(text + extra)) return false;
    }
    return true;
}

bool CaseRunner::command_expect(const Words &words) {
    if (!last_frame) return fail("expect with no frame sent");
    auto verdict = verdict_names.find(words.at(0));
    if (verdict == verdict_names.end()) return fail("unknown verdict " + words.at(0));
    last_frame->expected_verdict = verdict->second;
    std::string value;
    if (option(words, "owed", value)) {
        auto kind = kind_names.find(value);
        if (kind == kind_names.end()) return fail("unknown kind " + value);
        last_frame->expected_owed = kind->second;
    }
    if (last_frame->decided) {
        last_frame->decided = false;
        SentFrame &frame = *last_frame;
        size_t before = bench.errors.size();
        // re-run the comparison on an outcome already known
        if (frame.outcome.verdict != frame.expected_verdict ||
            (frame.expected_owed >= 0 && frame.outcome.owed != frame.expected_owed)) {
            char text[120];
            snprintf(text, sizeof text, "QPN 0x%06X PSN 0x%06X: model verdict %s owes %s", frame.qpn, frame.psn,
                     verdict_name(frame.outcome.verdict), kind_name(frame.outcome.owed));
            fail(text);
        }
        frame.decided = true;
        return bench.errors.size() == before;
    }
    return true;
}

// Edits of a live QP: read, host change by masked write, move to a free
// place in its other bucket or the stash, invalidate, and write back
bool CaseRunner::command_mgmt(const Words &words) {
    const std::string &what = words.at(0);
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    int location = bench.model.find_qp(qpn);
    MgmtOp op;
    op.table = table_context;

    if (what == "restore") {
        auto found = queue_pairs.find(qpn);
        if (found == queue_pairs.end() || found->second.location < 0) return fail("no place known for the QP");
        ContextEntry entry = bench.model.entry_at(unsigned(found->second.location));
        entry.valid = true;
        entry.qpn = qpn;
        op.code = code_write;
        op.index = unsigned(found->second.location);
        op.data = entry.pack();
        return bench.table_op(op);
    }
    if (location < 0) return fail("QP not in the table");
    op.index = unsigned(location);

    if (what == "read") {
        op.code = code_read;
    } else if (what == "invalidate") {
        op.code = code_invalidate;
    } else if (what == "host") {
        op.code = code_masked_write;
        ContextEntry field;
        field.host = number(words.at(2));
        op.data = field.pack();
        ContextEntry mask;
        mask.host = 0xFF;
        op.mask = mask.pack();
        queue_pairs[qpn].host = field.host;
    } else if (what == "move") {
        op.code = code_move;
        int target = -1;
        unsigned half = (unsigned(location) >> 11) & 1;
        bool in_stash = unsigned(location) & stash_flag;
        if (!in_stash) {
            unsigned other_half = 1 - half;
            unsigned bucket = other_half == 0 ? hash0(qpn) : hash1(qpn);
            for (unsigned way = 0; way < context_ways && target < 0; way++)
                if (!bench.model.entry_at(bucket_location(other_half, bucket, way)).valid)
                    target = int(bucket_location(other_half, bucket, way));
        } else {
            for (unsigned way = 0; way < context_ways && target < 0; way++)
                if (!bench.model.entry_at(bucket_location(0, hash0(qpn), way)).valid)
                    target = int(bucket_location(0, hash0(qpn), way));
        }
        for (unsigned slot = 0; slot < stash_slots && target < 0; slot++)
            if (!bench.model.entry_at(stash_location(slot)).valid) target = int(stash_location(slot));
        if (target < 0) return fail("no free place to move the QP to");
        op.index2 = unsigned(target);
        queue_pairs[qpn].location = target;
    } else {
        return fail("unknown management edit " + what);
    }
    return bench.table_op(op);
}

bool CaseRunner::command_link(const Words &words) {
    LinkController &link = *bench.links[number(words.at(0))];
    const std::string &what = words.at(1);
    if (what == "drop_unit") link.drop_unit(number(words.at(2)));
    else if (what == "corrupt_unit") link.corrupt_unit(number(words.at(2)));
    else if (what == "drop_control") link.drop_control(number(words.at(2)));
    else if (what == "corrupt_control") link.corrupt_control(number(words.at(2)));
    else if (what == "nak") link.send_nak();
    else if (what == "hold") link.hold(words.at(2) == "on");
    else if (what == "ack_delay") link.delay_acks(Time(std::stod(words.at(2)) * microseconds));
    else if (what == "reboot") link.reboot(Time(std::stod(words.at(2)) * microseconds));
    else if (what == "reboot_after_delivery") link.reboot_after_delivery(Time(std::stod(words.at(2)) * microseconds));
    else if (what == "wait_up") return bench.wait_links(bench.sim.now + Time(std::stod(words.at(2)) * microseconds));
    else if (what == "drop_nak") link.drop_nak();
    else if (what == "buffer") {
        unsigned units = number(words.at(2));
        if (units >= 1604) return fail("a controller's buffer must stay under 1,604 units");
        link.buffer_units = units;
    } else if (what == "restarts") return command_restarts(link, words);
    else if (what == "resends") return command_resends(link, words);
    else return fail("unknown link action " + what);
    return true;
}

// restarts mark|<count> [cut <least>]: since the mark the link restarted
// count times, each checked to its first TRAIN_BASE, and at least least of
// the clock stops cut a unit frame
bool CaseRunner::command_restarts(LinkController &link, const Words &words) {
    size_t &mark = restarts_mark[link.link];
    if (words.at(2) == "mark") {
        mark = link.restarts.size();
        return true;
    }
    unsigned count = number(words.at(2));
    std::string value;
    unsigned least_cut = option(words, "cut", value) ? number(value) : 0;
    unsigned clean = 0, cut = 0;
    std::string list;
    for (size_t i = mark; i < link.restarts.size(); i++) {
        const LinkController::Restart &restart = link.restarts[i];
        clean += restart.clean;
        char one[96];
        if (restart.cut_word >= 0) {
            cut++;
            snprintf(one, sizeof one, " %.2f us (cut at word %d of %d, %u training words)", restart.at / 1e6,
                     restart.cut_word, restart.cut_size, restart.training_words);
        } else {
            snprintf(one, sizeof one, " %.2f us (%s, %u training words)", restart.at / 1e6,
                     restart.reboot ? "reboot" : "no frame cut", restart.training_words);
        }
        list += one;
    }
    char text[120];
    snprintf(text, sizeof text, "link %u: %zu restarts, %u with training words only up to TRAIN_BASE:", link.link,
             link.restarts.size() - mark, clean);
    notes.push_back(text + list);
    if (link.restarts.size() - mark != count || clean != count)
        return fail("link " + std::to_string(link.link) + ": expected " + std::to_string(count) +
                    " restarts, each with training words only up to TRAIN_BASE");
    if (cut < least_cut)
        return fail("link " + std::to_string(link.link) + ": only " + std::to_string(cut) +
                    " clock stops cut a unit frame");
    return true;
}

// resends mark|<after NAK> <without NAK>: at least so many resends of a
// NAK's seq, and rewinds with no NAK (replay timeouts), since the mark
bool CaseRunner::command_resends(LinkController &link, const Words &words) {
    uint64_t *mark = resends_mark[link.link];
    if (words.at(2) == "mark") {
        mark[0] = link.nak_resends;
        mark[1] = link.timeout_resends;
        return true;
    }
    uint64_t behind_nak = link.nak_resends - mark[0];
    uint64_t timed_out = link.timeout_resends - mark[1];
    char text[160];
    snprintf(text, sizeof text, "link %u: %llu resends behind a NAK, %llu rewinds with no NAK in flight, %llu NAKs lost",
             link.link, (unsigned long long)behind_nak, (unsigned long long)timed_out,
             (unsigned long long)link.naks_lost);
    notes.push_back(text);
    if (behind_nak < number(words.at(2)) || timed_out < number(words.at(3)))
        return fail("link " + std::to_string(link.link) + ": fewer resends than the case needs");
    return true;
}

// No-load latency from the last RXC edge of a capsule's frame to the end
// of the last payload word of its last unit frame at the link pins
bool CaseRunner::command_latency(const Words &words) {
    unsigned port = number(words.at(0));
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    unsigned length = number(words.at(2));
    if (!bench.drain(bench.sim.now + 200 * microseconds)) return fail("not idle before the latency run");

    Time arrived = 0;
    auto previous = bench.on_delivery;
    bench.on_delivery = [&arrived, qpn](const Delivery &delivery) {
        if (delivery.unit.qpn == qpn && delivery.unit.last) arrived = delivery.payload_end;
    };
    char text[96];
    snprintf(text, sizeof text, "send %u %06X next len %u", port, qpn, length);
    if (!run_line(text)) return false;
    std::shared_ptr<SentFrame> frame = last_frame;
    bench.sim.run_until(bench.sim.now + 100 * microseconds, [&arrived] { return arrived != 0; });
    bench.on_delivery = previous;
    if (!arrived || !frame->ended) return fail("capsule never reached its link");

    double nanoseconds_taken = double(arrived - frame->end) / 1e3;
    snprintf(text, sizeof text, "latency of a %u-byte capsule, port %u to the link pins: %.1f ns (limit 1500 ns)",
             length, port, nanoseconds_taken);
    notes.push_back(text);
    printf("%s\n", text);
    double limit = bench.plant == "latency" ? 100.0 : 1500.0;
    if (nanoseconds_taken > limit) return fail(text);
    return true;
}

// One QP fed from two ports. Port A sends the expected PSN and port B the
// next one, aimed so that B's descriptor reaches the engine s core cycles
// after A's (negative s puts B first). Each spacing gets up to eight tries,
// nudged by the error of the last one, and a management read of the QP
// between tries compares the entry with the model.
bool CaseRunner::command_sweep_ports(const Words &words) {
    uint32_t qpn = uint32_t(hex_number(words.at(0)));
    unsigned port_a = number(words.at(1));
    unsigned port_b = number(words.at(2));
    int widest = words.size() > 3 ? int(number(words.at(3))) : 16;
    const double core_ps = double(bench.core_period_ps());

    auto one = [&](unsigned port, uint32_t psn, Time earliest) {
        char text[96];
        snprintf(text, sizeof text, "send %u %06X %06X at %.4f", port, qpn, psn, earliest / 1e6);
        run_line(text);
        return last_frame;
    };
    auto decided = [&](std::shared_ptr<SentFrame> a, std::shared_ptr<SentFrame> b) {
        return bench.sim.run_until(bench.sim.now + 40 * microseconds, [&] { return a->decided && b->decided; });
    };

    // calibration: frame end to descriptor valid, per port
    double delay[2] = {0.0, 0.0};
    unsigned both[2] = {port_a, port_b};
    for (int i = 0; i < 2; i++) {
        auto frame = one(both[i], expected_psn(qpn), bench.sim.now + 1 * microseconds);
        if (!decided(frame, frame)) return fail("calibration frame never decided");
        delay[i] = double(frame->valid_time) - double(frame->end);
    }

    std::vector<int> missed;
    std::map<int, int> issue_gaps;
    double correction = 0.0;
    for (int spacing = -widest; spacing <= widest; spacing++) {
        bool hit = false;
        for (int attempt = 0; attempt < 8 && !hit; attempt++) {
            uint32_t psn = expected_psn(qpn);
            double end_gap = spacing * core_ps + delay[0] - delay[1] + correction;
            Time base = bench.sim.now + 2 * microseconds;
            Time start_a = end_gap < 0 ? base + Time(-end_gap) : base;
            Time start_b = end_gap < 0 ? base : base + Time(end_gap);
            auto a = one(port_a, psn, start_a);
            auto b = one(port_b, (psn + 1) & 0xFFFFFF, start_b);
            if (!decided(a, b)) return fail("sweep frames never decided");
            int measured = int(int64_t(b->valid_cycle) - int64_t(a->valid_cycle));
            issue_gaps[int(int64_t(b->issue_cycle) - int64_t(a->issue_cycle))]++;
            hit = measured == spacing;
            if (!hit) correction += (spacing - measured) * core_ps * 0.8;
            if (!run_line("mgmt read " + words.at(0))) return false;
        }
        if (!hit) missed.push_back(spacing);
    }

    std::string gaps = "issue gaps seen (cycles:count):";
    for (auto &gap : issue_gaps) gaps += " " + std::to_string(gap.first) + ":" + std::to_string(gap.second);
    notes.push_back(gaps);
    if (!missed.empty()) {
        std::string list;
        for (int spacing : missed) list += " " + std::to_string(spacing);
        return fail("descriptor spacings never reached:" + list);
    }
    char text[96];
    snprintf(text, sizeof text, "every descriptor spacing from %d to %d cycles reached", -widest, widest);
    notes.push_back(text);
    return true;
}

// A management edit of a live QP with a request of the same QP issued at
// each offset from the edit's slot. The edit is committed without waiting,
// and the frame is aimed from the calibrated delays.
bool CaseRunner::command_sweep_mgmt(const Words &words) {
    const std::string what = words.at(0);
    static const std::set<std::string> tables = {"namespace", "access", "pkey", "broadcast"};
    bool table_edit = tables.count(what) != 0;
    if (!table_edit && what != "read" && what != "host" && what != "move" && what != "invalidate" &&
        what != "write")
        return fail("unknown edit " + what);
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    unsigned port = number(words.at(2));
    int lowest = words.size() > 3 ? std::stoi(words.at(3)) : -8;
    int highest = words.size() > 4 ? std::stoi(words.at(4)) : 8;
    const double core_ps = double(bench.core_period_ps());
    // With ce the requests are CE-marked, and some edit must meet the CNP
    // word of the QP pending
    bool marked = flag(words, "ce");
    const char *mark = marked ? " ce" : "";
    uint64_t met_before = bench.edits_met_pending;

    auto make_op = [&](MgmtOp &op) {
        op = MgmtOp();
        op.table = table_context;
        int location = bench.model.find_qp(qpn);
        if (what == "read") {
            op.code = code_read;
            op.index = unsigned(location);
        } else if (what == "host") {
            op.code = code_masked_write;
            op.index = unsigned(location);
            ContextEntry field;
            field.host = queue_pairs[qpn].host == 7 ? 8 : 7;
            op.data = field.pack();
            ContextEntry mask;
            mask.host = 0xFF;
            op.mask = mask.pack();
        } else if (what == "move") {
            op.code = code_move;
            op.index = unsigned(location);
            unsigned half = (unsigned(location) >> 11) & 1;
            unsigned other = 1 - half;
            unsigned bucket = other == 0 ? hash0(qpn) : hash1(qpn);
            op.index2 = bucket_location(other, bucket, 3);
        } else if (what == "invalidate") {
            op.code = code_invalidate;
            op.index = unsigned(location);
        } else if (what == "write") {
            // onto the live entry, so refused
            op.code = code_write;
            op.index = unsigned(location);
            op.data = bench.model.entry_at(unsigned(location)).pack();
        } else {
            // A write of another table that flips the request's fate: the
            // valid bit of namespace 1, host 7's right to it, the QP's
            // P_Key, or the broadcast bit of its host for NSID 0xFFFFFFFF.
            // The bench's own copies are left alone, so the request always
            // carries the P_Key of the setup.
            unsigned host = queue_pairs[qpn].host;
            op.code = code_read;
            op.table = what == "namespace" ? table_namespace : what == "access" ? table_access
                       : what == "pkey" ? table_pkey : table_host;
            op.index = what == "access" ? host / 128 : what == "pkey" ? queue_pairs[qpn].pkey_index
                       : what == "broadcast" ? host : 0;
            op.data = bench.model.management(op).rdata;
            op.code = code_write;
            if (what == "namespace") op.data.low ^= 1;
            if (what == "access") ((host % 128) < 64 ? op.data.low : op.data.high) ^= uint64_t(1) << (host % 64);
            if (what == "pkey") op.data.low ^= 1;
            if (what == "broadcast") op.data.high ^= uint64_t(1) << 16;
        }
        return location >= 0;
    };
    const std::string request_options = what == "broadcast" ? " nsid 4294967295" : "";
    auto after_op = [&](const MgmtOp &op) {
        if (what == "host") queue_pairs[qpn].host = queue_pairs[qpn].host == 7 ? 8 : 7;
        if (what == "move") queue_pairs[qpn].location = int(op.index2);
        if (what == "invalidate") return run_line("mgmt restore " + words.at(1));
        return true;
    };

    // calibration: frame end to issue, and commit start to issue
    double request_delay = 0.0;
    {
        char text[64];
        snprintf(text, sizeof text, "send %u %06X next", port, qpn);
        run_line(text + request_options);
        auto frame = last_frame;
        bench.sim.run_until(bench.sim.now + 40 * microseconds, [&] { return frame->decided; });
        if (!frame->decided) return fail("calibration frame never decided");
        request_delay = double(frame->issue_time) - double(frame->end);
    }
    double commit_delay = 0.0;
    {
        MgmtOp op;
        make_op(op);
        op.code = code_read;
        bench.management.table_commit_start(op);
        Time start = bench.sim.now;
        bench.commit_async(op);
        if (!bench.commit_finish(op)) return false;
        commit_delay = double(bench.mgmt_issue_time) - double(start);
    }
    if (!bench.drain(bench.sim.now + 200 * microseconds)) return false;

    std::vector<int> missed;
    std::map<int, int> tried;
    double correction = 0.0;
    unsigned edits = 0;
    // issue slots are three core_clk cycles apart
    const int slot = 3;
    for (int offset = lowest; offset <= highest; offset += slot) {
        // the edit and the request share one issue slot, so they never meet
        // at offset zero
        if (offset == 0) continue;
        bool hit = false;
        // the aim's gain halves each time it overshoots, so it settles on a
        // slot whose window is narrower than one step
        double gain = 0.8;
        int last_miss = 0;
        for (int attempt = 0; attempt < 12 && !hit; attempt++) {
            MgmtOp op;
            if (!make_op(op)) return fail("QP not in the table");
            bench.management.table_commit_start(op);
            uint32_t psn = expected_psn(qpn);
            Time commit_at = bench.sim.now + 3 * microseconds;
            double issue_at = double(commit_at) + commit_delay + offset * core_ps + correction;
            size_t frame_bytes = build_request(request(port, qpn, psn, op_send_only)).size();
            double start_at = issue_at - request_delay - (frame_bytes + 8) * 8000.0;
            char text[96];
            snprintf(text, sizeof text, "send %u %06X %06X at %.4f%s", port, qpn, psn, start_at / 1e6, mark);
            run_line(text + request_options);
            auto frame = last_frame;
            bench.sim.run_until(commit_at);
            bench.commit_async(op);
            edits++;
            bench.sim.run_until(bench.sim.now + 40 * microseconds,
                                [&] { return frame->decided && !bench.management.spi.busy(); });
            if (!bench.commit_finish(op)) return false;
            if (!frame->decided) return fail("sweep frame never decided");
            int measured = int(int64_t(frame->issue_cycle) - int64_t(bench.mgmt_issue_cycle));
            hit = measured == offset;
            if (!hit) {
                int miss = offset - measured;
                if (last_miss && (miss > 0) != (last_miss > 0)) gain /= 2;
                last_miss = miss;
                correction += miss * core_ps * gain;
            }
            tried[measured]++;
            if (!after_op(op)) return false;
            if (!run_line("mgmt read " + words.at(1))) return false;
        }
        if (!hit) missed.push_back(offset);
    }
    if (marked) {
        char text[120];
        snprintf(text, sizeof text, "%s: %llu edits met the QP's CNP word pending", what.c_str(),
                 (unsigned long long)(bench.edits_met_pending - met_before));
        notes.push_back(text);
        if (bench.edits_met_pending == met_before) return fail(text);
    }
    // a table flipped an odd number of times is flipped back for what follows
    if (table_edit && edits % 2) {
        MgmtOp op;
        make_op(op);
        if (!bench.table_op(op)) return false;
    }
    std::string seen = what + ": request offsets seen (cycles:count):";
    for (auto &entry : tried) seen += " " + std::to_string(entry.first) + ":" + std::to_string(entry.second);
    notes.push_back(seen);
    if (!missed.empty()) {
        std::string list;
        for (int offset : missed) list += " " + std::to_string(offset);
        return fail(what + ": request offsets from the edit never reached:" + list);
    }
    char text[120];
    snprintf(text, sizeof text, "%s: requests issued in every slot from %d to %d cycles of the edit",
             what.c_str(), lowest, highest);
    notes.push_back(text);
    return true;
}

// Soft resets through the control register. With "first", a capsule is
// aimed at the first cycle after the domain's reset ends.
bool CaseRunner::command_reset(const Words &words) {
    const std::string &what = words.at(0);
    double hold_us = 2.0;
    std::string value;
    if (option(words, "hold", value)) hold_us = std::stod(value);
    uint32_t bit = 0;
    unsigned port = 0;
    if (what == "port") {
        port = number(words.at(1));
        bit = 1u << port;
    } else if (what == "link") {
        bit = 1u << (8 + number(words.at(1)));
    } else if (what == "core") {
        bit = 1u << 10;
    } else {
        return fail("no soft reset for " + what);
    }
    uint32_t control = bench.management.read(reg::control);

    if (what == "port") bench.forget_frames(port);
    bench.management.write(reg::control, control | bit);
    if (what == "core") {
        bench.ignore_responses_until = bench.sim.now + Time((hold_us + 20.0) * microseconds);
        for (auto &link : bench.links) link->core_reset_pending = true;
        for (unsigned each = 0; each < 8; each++) bench.forget_frames(each);
        bench.rebuild_at_core_release();
    }
    if (what == "port") bench.forget_frames(port);
    bench.sim.run_for(Time(hold_us * microseconds));
    if (what == "port") bench.forget_frames(port);

    std::shared_ptr<SentFrame> first;
    if (flag(words, "first") && what == "port") {
        // The port's reset synchronizer lets go on the third RXC edge after
        // the soft reset bit falls, and the frame starts on the fourth.
        option(words, "first", value);
        uint32_t qpn = uint32_t(hex_number(value));
        // The watcher stays registered after this command returns, so its
        // state lives on the heap and it disarms itself.
        struct Watch {
            bool armed = true;
            std::shared_ptr<SentFrame> frame;
        };
        auto state = std::make_shared<Watch>();
        auto watcher = [this, state, port, qpn] {
            if (!state->armed || ((bench.sim.root->nvmeof_top__DOT__port_soft_rst >> port) & 1)) return;
            state->armed = false;
            Time edge = bench.ports[port]->rise_after(bench.sim.now);
            for (int i = 0; i < 3; i++) edge = bench.ports[port]->rise_after(edge);
            char text[96];
            snprintf(text, sizeof text, "send %u %06X next at %.4f", port, qpn, (edge - 100) / 1e6);
            run_line(text);
            state->frame = last_frame;
        };
        bench.sim.watch(watcher);
        bench.management.write(reg::control, control & ~bit);
        bench.sim.run_until(bench.sim.now + 20 * microseconds,
                            [state] { return state->frame && state->frame->decided; });
        state->armed = false;
        first = state->frame;
        if (!first || !first->decided) {
            // reported once, then left out of the later drains
            if (first) first->may_vanish = true;
            return fail("frame sent in the first cycle after the port reset was lost");
        }
        if (first->outcome.verdict != verdict_accept)
            return fail(std::string("frame in the first cycle after the port reset: ") +
                        verdict_name(first->outcome.verdict));
        notes.push_back("port " + std::to_string(port) + ": capsule starting in the first RXC cycle after reset accepted");
        return true;
    }

    bench.management.write(reg::control, control & ~bit);
    // wait out the engine's owed-RAM sweep before any commit
    if (what == "core") bench.sim.run_for(50 * microseconds);
    return true;
}

// Back-to-back RDMA WRITE packets of one QP on one port. Words after the
// length go to every write.
bool CaseRunner::command_stream(const Words &words) {
    unsigned port = number(words.at(0));
    uint32_t qpn = uint32_t(hex_number(words.at(1)));
    unsigned count = number(words.at(2));
    uint32_t psn = expected_psn(qpn);
    std::string extra;
    for (size_t i = 5; i < words.size(); i++) extra += " " + words[i];
    for (unsigned i = 0; i < count; i++) {
        char text[96];
        snprintf(text, sizeof text, "write %u %06X %06X %s %s", port, qpn, (psn + i) & 0xFFFFFF,
                 words.at(3).c_str(), words.at(4).c_str());
        if (!run_line(text + extra)) return false;
    }
    return true;
}

// spread <qpn> <count> <kind> <bytes> ports <p>...: RDMA WRITE packets of
// one QP from several ports, count on each, the PSNs from the expected one
// dealt to the ports in turn. Each port starts 100 ns behind the one before
// it, far more than the ports' clock offsets move a frame's end, so the
// packets are decided in PSN order.
bool CaseRunner::command_spread(const Words &words) {
    uint32_t qpn = uint32_t(hex_number(words.at(0)));
    unsigned count = number(words.at(1));
    auto ports = std::find(words.begin(), words.end(), "ports");
    if (ports == words.end() || ports + 1 == words.end()) return fail("spread names no ports");
    std::vector<unsigned> list;
    for (auto word = ports + 1; word != words.end(); ++word) list.push_back(number(*word));
    uint32_t psn = expected_psn(qpn);
    for (unsigned i = 0; i < count; i++)
        for (size_t k = 0; k < list.size(); k++) {
            char text[120];
            snprintf(text, sizeof text, "write %u %06X %06X %s %s in %.1f", list[k], qpn, psn & 0xFFFFFF,
                     words.at(2).c_str(), words.at(3).c_str(), 0.1 * double(k));
            psn++;
            if (!run_line(text)) return false;
        }
    return true;
}

// Context operations a second of simulated time (descriptors plus ACK
// reads) and the share of link words that carry frames or control words
bool CaseRunner::command_rate(const Words &words) {
    if (words.at(0) == "begin") {
        rate_time = bench.sim.now;
        rate_descriptors = bench.descriptors;
        rate_ack_reads = bench.ack_reads;
        for (unsigned link = 0; link < 2; link++) {
            rate_busy[link] = bench.links[link]->words_busy;
            rate_words[link] = bench.links[link]->words_total;
        }
        return true;
    }
    double seconds = double(bench.sim.now - rate_time) * 1e-12;
    double descriptors = double(bench.descriptors - rate_descriptors);
    double ack_reads = double(bench.ack_reads - rate_ack_reads);
    char text[200];
    snprintf(text, sizeof text,
             "over %.1f us: %.2f M descriptors/s + %.2f M ACK reads/s = %.2f M context lookups/s (need 23.81 M)",
             seconds * 1e6, descriptors / seconds / 1e6, ack_reads / seconds / 1e6,
             (descriptors + ack_reads) / seconds / 1e6);
    notes.push_back(text);
    for (unsigned link = 0; link < 2; link++) {
        double busy = double(bench.links[link]->words_busy - rate_busy[link]);
        double total = double(bench.links[link]->words_total - rate_words[link]);
        snprintf(text, sizeof text, "link %u occupancy %.1f %% of %.0f words", link,
                 total > 0 ? 100.0 * busy / total : 0.0, total);
        notes.push_back(text);
    }
    return true;
}
