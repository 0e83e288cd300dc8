// Owed responses between the engine's result bus and the transmit pins
#include "bench.h"

#include <cstdio>

using namespace refmodel;

namespace {

// A location counts as waiting for the sweep rule once it has been owed this
// long, which covers the push after the verdict and a builder that has
// already picked its next location
const Time sweep_slack = 2 * microseconds;

}  // namespace

// ackres_* is registered in core_clk, so the value at the falling edge is
// the one the builder takes at the next rising edge
void TopBench::sample_result() {
    auto *root = sim.root;
    snapshot.result_valid = root->nvmeof_top__DOT__ackres_valid;
    if (!snapshot.result_valid) return;
    snapshot.result_port = root->nvmeof_top__DOT__ackres_port;
    snapshot.result_kind = root->nvmeof_top__DOT__ackres_kind;
    snapshot.result_psn = root->nvmeof_top__DOT__ackres_psn;
    snapshot.result_msn = root->nvmeof_top__DOT__ackres_msn;
    snapshot.result_dqpn = root->nvmeof_top__DOT__ackres_dqpn;
    snapshot.result_cnp = root->nvmeof_top__DOT__engine__DOT__ackres_cnp & 1;
}

// An ACK result names no QP, so it is matched to the owed response of its
// port with the same kind, PSN, MSN and remote QPN
void TopBench::take_result() {
    if (!snapshot.result_valid) return;
    snapshot.result_valid = 0;
    unsigned port = snapshot.result_port;
    unsigned kind = snapshot.result_kind;
    bool ignored = sim.now < ignore_responses_until;

    // ackres_cnp against the model's read of the CNP word, and the CNP
    // goes out ahead of the read's response
    CnpRead cnp;
    if (!cnp_reads[port].empty()) {
        cnp = cnp_reads[port].front();
        cnp_reads[port].pop_front();
    } else if (!ignored) {
        char text[96];
        snprintf(text, sizeof text, "port %u: ACK result with no ACK read taken before it", port);
        error(text);
    }
    if (!ignored && snapshot.result_cnp != cnp.cnp) {
        char text[160];
        snprintf(text, sizeof text, "port %u: ACK result %s with ackres_cnp %u, the model's read %s", port,
                 kind_name(int(kind)), unsigned(snapshot.result_cnp),
                 cnp.cnp ? "owes a CNP" : cnp.cleared ? "cleared the word and owes no CNP" : "owes no CNP");
        error(text);
    }
    if (!ignored && snapshot.result_cnp && cnp.cnp) {
        Read read;
        read.qpn = cnp.params.local_qpn;
        read.frame = build_cnp(cnp.params);
        read.time = sim.now;
        read.cnp = true;
        reads[port].push_back(read);
    }

    if (kind < kind_ack || kind > kind_rnr) {
        results_empty++;
        return;
    }
    results_sent[port]++;

    Read read;
    read.time = sim.now;
    bool found = false;
    for (const auto &item : model.owed_records()) {
        const OwedRecord &record = item.second;
        if (record.port != port) continue;
        for (const ResponseCandidate &candidate : record.candidates) {
            const ResponseParams &params = candidate.params;
            if (params.kind != int(kind) || params.psn != snapshot.result_psn ||
                params.msn != snapshot.result_msn || params.remote_qpn != snapshot.result_dqpn)
                continue;
            read.qpn = record.qpn;
            read.frame = build_response(params);
            found = true;
            break;
        }
        if (found) break;
    }
    if (!found) {
        if (ignored) return;
        char text[160];
        snprintf(text, sizeof text,
                 "port %u: ACK result %s PSN 0x%06X MSN 0x%06X remote QPN 0x%06X is owed by no QP", port,
                 kind_name(int(kind)), snapshot.result_psn, snapshot.result_msn, snapshot.result_dqpn);
        error(text);
        return;
    }
    if (!ignored) reads[port].push_back(read);
}

// An ACK read taken from a port's builder, at its handshake, with the
// location it names
void TopBench::note_read(unsigned port, unsigned location) {
    // A planted fault takes every read as one of location 0, which the sweep
    // rule must catch as soon as a second location waits
    if (plant == "sweep") location = 0;

    auto since = owed_since[port].find(location);
    if (since != owed_since[port].end() && sim.now - since->second > worst_wait[port]) {
        worst_wait[port] = sim.now - since->second;
        worst_wait_location[port] = location;
        worst_wait_time[port] = sim.now;
    }

    // Sweep rule: no location is served twice while another one waits
    auto last = last_served[port].find(location);
    if (last != last_served[port].end()) {
        std::vector<unsigned> skipped;
        for (const auto &waiting : owed_since[port])
            if (waiting.first != location && waiting.second + sweep_slack < last->second)
                skipped.push_back(waiting.first);
        for (unsigned other : skipped) {
            char text[200];
            snprintf(text, sizeof text,
                     "port %u: location 0x%04X served at %.1f and %.1f us while location 0x%04X waited from "
                     "%.1f us",
                     port, location, last->second / 1e6, sim.now / 1e6, other, owed_since[port][other] / 1e6);
            error(text);
            owed_since[port].erase(other);
        }
    }
    last_served[port][location] = sim.now;
    owed_since[port].erase(location);
}

void TopBench::note_owed(unsigned port, const Outcome &outcome) {
    if (outcome.owed_location < 0) return;
    if (check_pushes) pushes_expected[port].push_back(unsigned(outcome.owed_location));
    owed_since[port].emplace(unsigned(outcome.owed_location), sim.now);
    if (owed_since[port].size() > owed_peak[port]) owed_peak[port] = owed_since[port].size();
}

static unsigned bitmap_index(unsigned location) {
    return (location & stash_flag) ? 4096 + (location & 0xF) : location & 0xFFF;
}

void TopBench::start_push_check() {
    check_pushes = true;
    for (auto &expected : pushes_expected) expected.clear();
}

// Called at each rising core_clk edge with the values taken before it. The
// reads are applied first, so a push beside a read of its location wins.
void TopBench::track_owed() {
    if (!sim.root->nvmeof_top__DOT__core_rst_n) {
        for (unsigned port = 0; port < 8; port++) {
            image_owed[port].assign(owed_bitmap_size, false);
            image_owed_count[port] = 0;
            pushes_expected[port].clear();
        }
        return;
    }
    uint8_t taken = uint8_t(snapshot.read_valid & (snapshot.grant >> 8));
    for (unsigned port = 0; port < 8; port++) {
        if (!((taken >> port) & 1)) continue;
        unsigned location = snapshot.read_location[port];
        unsigned index = bitmap_index(location);
        if (image_owed[port][index]) {
            image_owed[port][index] = false;
            image_owed_count[port]--;
        } else if (check_pushes) {
            char text[96];
            snprintf(text, sizeof text, "port %u: ACK read of location 0x%04X, which no push had set", port,
                     location);
            error(text);
        }
    }

    for (unsigned port = 0; port < 8; port++) {
        if (!((snapshot.push >> port) & 1)) continue;
        unsigned location = snapshot.push_location;
        if (parity_flip.armed && parity_flip.port == port && parity_flip.location == location) {
            parity_flip.armed = false;
            flip_cnp_word_bit(location, parity_flip.bit);
        }
        // A push that skips expected ones takes them as missed, and one
        // that none of the next few verdicts owes is reported alone
        if (check_pushes) {
            auto &expected = pushes_expected[port];
            size_t match = 0;
            while (match < expected.size() && match < 8 && expected[match] != location) match++;
            char text[120];
            if (match == expected.size() || match == 8) {
                snprintf(text, sizeof text, "port %u: push of location 0x%04X that no verdict owes", port, location);
                error(text);
            } else {
                for (size_t i = 0; i < match; i++) {
                    snprintf(text, sizeof text, "port %u: the model's verdict owes at location 0x%04X, never pushed",
                             port, expected.front());
                    error(text);
                    expected.pop_front();
                }
                expected.pop_front();
            }
        }
        // A planted fault loses the first push from the kept bitmap, so the
        // ACK read of its location must be reported
        if (plant == "push" && !push_planted) {
            push_planted = true;
            continue;
        }
        unsigned index = bitmap_index(location);
        if (image_owed[port][index]) continue;
        image_owed[port][index] = true;
        if (++image_owed_count[port] > image_owed_peak[port]) {
            image_owed_peak[port] = image_owed_count[port];
            image_owed_peak_time[port] = sim.now;
        }
    }
    snapshot.push = 0;
    snapshot.read_valid = 0;
}

// A write or an invalidate ends what a location owed, and a move takes it
// along
void TopBench::note_edit(const MgmtOp &op) {
    if (op.table != table_context) return;
    if (op.code != code_write && op.code != code_invalidate && op.code != code_move) return;
    for (unsigned port = 0; port < 8; port++) {
        auto since = owed_since[port].find(op.index);
        bool carried = since != owed_since[port].end();
        Time when = carried ? since->second : 0;
        if (carried) owed_since[port].erase(since);
        last_served[port].erase(op.index);
        if (op.code == code_move && carried && model.entry_at(op.index2).valid)
            owed_since[port].emplace(op.index2, when);
    }
}

void TopBench::forget_responses() {
    for (unsigned port = 0; port < 8; port++) {
        reads[port].clear();
        owed_since[port].clear();
        last_served[port].clear();
    }
}

// Frames leave a port in the order of its reads, each CNP ahead of the
// response of its read. A port reset stops at the receive side, so nothing
// read is ever lost.
bool TopBench::response_seen(unsigned port, const Bytes &frame, const ResponseMatch &match) {
    if (!match.matched) return false;
    auto &queue = reads[port];
    size_t position = 0;
    while (position < queue.size() && (queue[position].qpn != match.qpn || queue[position].cnp != match.cnp))
        position++;
    if (position == queue.size()) return true;

    // Delay from the read's stamp, one cycle before its result, to the
    // CNP's first preamble bit, at 8 ns a byte
    if (match.cnp) {
        Time first_bit = sim.now - Time(frame.size() + 8) * 8 * nanoseconds;
        Time delay = first_bit - (queue[position].time - core_period_ps());
        if (delay < cnp_delay_least) cnp_delay_least = delay;
        if (delay > cnp_delay_most) cnp_delay_most = delay;
    }
    for (size_t i = 0; i < position; i++) {
        char text[200];
        snprintf(text, sizeof text, "port %u: %s for QPN 0x%06X left before the %s read earlier for 0x%06X", port,
                 match.cnp ? "CNP" : "response", match.qpn, queue[i].cnp ? "CNP" : "response", queue[i].qpn);
        error(text);
    }
    queue.erase(queue.begin(), queue.begin() + long(position) + 1);
    return true;
}

// Every counter the bench can predict: all ports, the engine's events, the
// link events the controllers saw and the reserved indices
bool TopBench::check_all_statistics() {
    std::vector<std::pair<unsigned, long>> expected;
    for (unsigned index = 0; index < 102; index++) {
        long value = long(model.counter(index)) + count_adjust[index];
        if (index < 96 && index % 12 == 11) value = long(responses[index / 12]);
        expected.push_back({index, value});
    }
    for (unsigned index = 102; index <= 104; index++) expected.push_back({index, 0});
    expected.push_back({event_pool_empty, long(unit_pool.empty_events())});
    for (unsigned link = 0; link < 2; link++) {
        long trainings = long(links[link]->trainings);
        expected.push_back({110 + 8 * link, long(links[link]->naks_sent)});
        expected.push_back({112 + 8 * link, trainings > 0 ? trainings - 1 : 0});
        expected.push_back({113 + 8 * link, trainings});
    }
    for (unsigned index = 122; index < 128; index++) expected.push_back({index, 0});
    // CE-marked requests by the model, CNPs as counted at the pins
    for (unsigned port = 0; port < 8; port++) {
        expected.push_back({event_ce_marked(port), long(model.counter(event_ce_marked(port)))});
        expected.push_back({event_cnp_sent(port), long(cnps[port])});
    }
    expected.push_back({event_cnp_parity, long(model.counter(event_cnp_parity))});
    for (unsigned index = event_cnp_parity + 1; index < statistics_count; index++) expected.push_back({index, 0});

    bool good = true;
    for (const auto &item : expected) {
        uint32_t seen = management.statistic(item.first);
        if (long(seen) == item.second) continue;
        char text[96];
        snprintf(text, sizeof text, "statistics counter %u reads %u, expected %ld", item.first, seen, item.second);
        error(text);
        good = false;
    }
    return good;
}
