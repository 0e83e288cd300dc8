#include "bench.h"

#include <cmath>
#include <cstdio>
#include <cstdlib>

using namespace refmodel;

std::string hex_text(const Bytes &bytes, size_t limit) {
    std::string text;
    char pair[4];
    for (size_t i = 0; i < bytes.size() && i < limit; i++) {
        snprintf(pair, sizeof pair, "%02x", bytes[i]);
        text += pair;
    }
    if (bytes.size() > limit) text += "...";
    return text;
}

static uint32_t bits_of(const uint32_t *words, unsigned lsb, unsigned width) {
    uint64_t pair = words[lsb / 32];
    if ((lsb % 32) + width > 32) pair |= uint64_t(words[lsb / 32 + 1]) << 32;
    return uint32_t((pair >> (lsb % 32)) & ((uint64_t(1) << width) - 1));
}

TopBench::TopBench(int argc, char **argv)
    : sim(argc, argv),
      transmit(sim, [this](const TransmittedFrame &frame) {
          responses[frame.port]++;
          pin_kinds[frame.port].push_back(frame_kind(frame.bytes));
          if (is_cnp(frame.bytes)) cnp_at_pins(frame);
          if (sim.now < ignore_responses_until) return;
          Bytes seen = frame.bytes;
          if (plant == "response" && seen.size() > 40) seen[40] ^= 0x01;
          ResponseMatch match = model.match_response(frame.port, seen);
          if (!response_seen(frame.port, seen, match)) {
              char text[96];
              snprintf(text, sizeof text, "port %u: response frame not owed by the model (", frame.port);
              error(text + match.detail + "): " + hex_text(frame.bytes));
          }
          if (on_response) on_response(frame);
      }),
      management(sim) {
    // Each port has its own offset within +-100 ppm and a slow wander that
    // keeps it inside the limit.
    static const double offsets[8] = {-90.0, 64.0, -37.0, 12.0, 88.0, -71.0, 41.0, -8.0};
    for (unsigned port = 0; port < 8; port++)
        ports.emplace_back(new RgmiiReceive(sim, port, offsets[port], 10.0, 37.0 + 11.0 * port,
                                            1.3 * port + 0.25, timing));
    links[0].reset(new LinkController(sim, model, 0, 47.0));
    links[1].reset(new LinkController(sim, model, 1, -63.0));
    for (auto &link : links)
        link->on_delivery = [this](const Delivery &delivery) {
            if (on_delivery) on_delivery(delivery);
        };

    // A controller runs once software releases its reset pin
    sim.watch([this] {
        for (unsigned link = 0; link < 2; link++)
            if (!link_started[link] && ((sim.top->ctrl_rst_n >> link) & 1)) {
                link_started[link] = true;
                links[link]->start();
            }
        transmit.observe();
        links[0]->observe();
        links[1]->observe();
        observe_core();
    });

    for (unsigned port = 0; port < 8; port++) {
        model.set_port(port, 0, 0);
        image_owed[port].assign(owed_bitmap_size, false);
    }
    model.set_rnr_timer(5);
    for (unsigned &limit : queue_limits) limit = link_unit_cap;

    // A planted fault shows that a check can fail: one bit of every response
    // or of every unit frame is flipped before it is compared
    const char *planted = getenv("TOP_PLANT");
    plant = planted ? planted : "";
    links[0]->plant_unit = links[1]->plant_unit = plant == "unit";
    links[0]->plant_early_release = links[1]->plant_early_release = plant == "early_release";
}

void TopBench::error(const std::string &text) {
    char prefix[40];
    snprintf(prefix, sizeof prefix, "%.1f ns: ", sim.now / 1e3);
    errors.push_back(prefix + text);
}

bool TopBench::passed() const {
    return errors.empty() && transmit.errors.empty() && links[0]->errors.empty() &&
           links[1]->errors.empty() && !management.spi.timed_out;
}

void TopBench::report(FILE *out) {
    std::vector<std::string> all = errors;
    all.insert(all.end(), transmit.errors.begin(), transmit.errors.end());
    for (auto &link : links) all.insert(all.end(), link->errors.begin(), link->errors.end());
    if (management.spi.timed_out) all.push_back("an SPI access never finished");
    size_t shown = 0;
    for (const std::string &line : all) {
        if (shown++ == 20) {
            fprintf(out, "  ... %zu more\n", all.size() - 20);
            break;
        }
        fprintf(out, "  %s\n", line.c_str());
    }
}

// clocks and reset

void TopBench::clock25() {
    if (sim.now >= oscillator_stop_at && !sim.top->clk25) {
        oscillator_stop_at = never;
        clk25_next_ps += double(oscillator_stopped_for);
        sim.at(Time(std::llround(clk25_next_ps)), [this] { clock25(); });
        return;
    }
    sim.top->clk25 = !sim.top->clk25;
    clk25_next_ps += 20000.0 * (1.0 + 15e-6);
    sim.at(Time(std::llround(clk25_next_ps)), [this] { clock25(); });
}

void TopBench::power_on() {
    sim.top->rst_n = 0;
    sim.top->spi_cs_n = 1;
    sim.top->spi_sck = 0;
    sim.top->spi_mosi = 0;
    clk25_next_ps = 3000.0;
    sim.at(3 * nanoseconds, [this] { clock25(); });
    for (auto &port : ports) port->start();
    sim.at(500 * nanoseconds, [this] { sim.top->rst_n = 1; });
}

// The engine sweeps its owed RAM for 4,096 cycles after reset, and a
// commit before that waits in the handshake. We wait on the scratch
// register and then on the engine with a harmless context read.
bool TopBench::wait_ready(Time limit) {
    sim.run_until(2 * microseconds);
    management.write(reg::scratch, 0x5A5A1234);
    if (management.read(reg::scratch) != 0x5A5A1234) {
        error("scratch register does not read back");
        return false;
    }
    uint32_t id = management.read(reg::id);
    if (id != 0x4E564D46) {
        char text[64];
        snprintf(text, sizeof text, "identification register reads 0x%08X", id);
        error(text);
    }
    management.write(reg::control, 0x3800);
    sim.run_until(std::max(sim.now, Time(50 * microseconds)));
    MgmtOp read;
    read.table = table_context;
    read.code = code_read;
    read.index = 0;
    MgmtResult result;
    if (!table_op(read, &result)) return false;
    return sim.now < limit;
}

bool TopBench::wait_links(Time limit) {
    bool up = sim.run_until(limit, [this] {
        return links[0]->up() && links[1]->up() && (sim.root->nvmeof_top__DOT__link_up & 3) == 3;
    });
    if (!up) {
        char text[96];
        snprintf(text, sizeof text, "links not up by %.1f us (controller %d %d, link_up %u)", limit / 1e6,
                 links[0]->up(), links[1]->up(), unsigned(sim.root->nvmeof_top__DOT__link_up));
        error(text);
    }
    return up;
}

// management

bool TopBench::table_op(const MgmtOp &op, MgmtResult *result) {
    MgmtResult seen;
    size_t before = model_results.size();
    bool ok = management.table_op(op, seen, [this, &op] { armed.push_back(op); });
    if (!ok) {
        error("table operation: " + management.last_error);
        return false;
    }
    if (model_results.size() != before + 1) {
        error("table operation finished without an issue slot seen");
        return false;
    }
    compare_result(op, seen);
    if (result) *result = seen;
    return true;
}

bool TopBench::compare_result(const MgmtOp &op, const MgmtResult &seen) {
    if (model_results.empty()) {
        error("table operation finished without an issue slot seen");
        return false;
    }
    MgmtResult expected = model_results.back();
    if (seen.status != expected.status ||
        (op.code == code_read && op.table == table_context && expected.status != status_uncorrectable &&
         (seen.rdata.low != expected.rdata.low || seen.rdata.high != expected.rdata.high))) {
        char text[200];
        snprintf(text, sizeof text,
                 "table %u code %u index 0x%X: status %u data %016llx%016llx, model %u %016llx%016llx",
                 op.table, op.code, op.index, seen.status, (unsigned long long)seen.rdata.high,
                 (unsigned long long)seen.rdata.low, expected.status,
                 (unsigned long long)expected.rdata.high, (unsigned long long)expected.rdata.low);
        error(text);
        return false;
    }
    return true;
}

void TopBench::commit_async(const MgmtOp &op) {
    armed.push_back(op);
    std::vector<int> bits;
    uint64_t frame = (uint64_t(0x02) << 48) | (uint64_t(reg::table_command) << 32) | ((op.table << 4) | op.code);
    for (int i = 55; i >= 0; i--) bits.push_back(int((frame >> i) & 1));
    management.spi.start(bits, 56, nullptr);
}

bool TopBench::commit_finish(const MgmtOp &op) {
    sim.run_until(sim.now + 50 * microseconds, [this] { return !management.spi.busy(); });
    MgmtResult seen;
    if (!management.table_finish(seen, op.code == code_read)) {
        error("table operation: " + management.last_error);
        return false;
    }
    return compare_result(op, seen);
}

void TopBench::forget_frames(unsigned port) {
    for (auto &frame : waiting[port]) frame->may_vanish = true;
}

void TopBench::core_reset_model() {
    run_deferred(true);
    Responder fresh;
    for (unsigned port = 0; port < 8; port++) fresh.set_port(port, port_mac[port], port_ip[port]);
    for (unsigned location = 0; location < 2 * context_buckets * context_ways; location++) {
        unsigned half = location / (context_buckets * context_ways);
        unsigned rest = location % (context_buckets * context_ways);
        unsigned place = bucket_location(half, rest / context_ways, rest % context_ways);
        ContextEntry entry = model.entry_at(place);
        if (entry.valid) fresh.write_context(place, entry);
    }
    MgmtOp read;
    read.code = code_read;
    for (unsigned table = table_namespace; table <= table_pkey; table++) {
        unsigned size = table == table_namespace ? 1024 : table == table_access ? 2048 : table == table_host ? 256 : 16;
        read.table = table;
        for (unsigned index = 0; index < size; index++) {
            read.index = index;
            MgmtResult value = model.management(read);
            if (!value.rdata.low && !value.rdata.high) continue;
            MgmtOp write = read;
            write.code = code_write;
            write.data = value.rdata;
            fresh.management(write);
        }
    }
    fresh.set_rnr_timer(rnr_timer);
    for (unsigned queue = 0; queue < queue_count_total; queue++) fresh.set_queue_limit(queue, queue_limits[queue]);
    fresh.set_ecn(ecn_given);
    fresh.keep_through_core_reset(model);
    // The engine's sweep after the release rewrites every CNP word
    fresh.sweep_cnp_words();
    model = fresh;
    for (unsigned port = 0; port < 8; port++) {
        forget_frames(port);
        responses[port] = 0;
        cnps[port] = 0;
        cnp_reads[port].clear();
        cnp_pending[port] = 0;
    }
    count_adjust.clear();
    forget_responses();
}

// The model is rebuilt in the first instant the core is out of reset, so
// that no frame decided after the release counts against the old one
void TopBench::rebuild_at_core_release() {
    auto armed = std::make_shared<bool>(true);
    auto seen_reset = std::make_shared<bool>(false);
    sim.watch([this, armed, seen_reset] {
        if (!*armed) return;
        bool released = sim.root->nvmeof_top__DOT__core_rst_n & 1;
        if (!released) *seen_reset = true;
        if (!released || !*seen_reset) return;
        *armed = false;
        core_reset_model();
    });
}

bool TopBench::set_port(unsigned port, uint64_t mac, uint32_t ip) {
    management.set_port(port, mac, ip);
    model.set_port(port, mac, ip);
    port_mac[port] = mac;
    port_ip[port] = ip;
    return true;
}

bool TopBench::apply_config() {
    ecn_applied_now(sim.now);
    if (!management.apply_config()) {
        error(management.last_error);
        return false;
    }
    return check_ecn_applied();
}

// Placement as the management software does it: a free way of h0, then of
// h1, then a move of a resident to its own other bucket, then the stash.
int TopBench::place_qp(const ContextEntry &entry, int forced_location) {
    int location = forced_location;
    unsigned buckets[2] = {hash0(entry.qpn), hash1(entry.qpn)};
    for (unsigned half = 0; half < 2 && location < 0; half++)
        for (unsigned way = 0; way < context_ways && location < 0; way++)
            if (!model.entry_at(bucket_location(half, buckets[half], way)).valid)
                location = int(bucket_location(half, buckets[half], way));

    for (unsigned half = 0; half < 2 && location < 0; half++)
        for (unsigned way = 0; way < context_ways && location < 0; way++) {
            unsigned from = bucket_location(half, buckets[half], way);
            ContextEntry resident = model.entry_at(from);
            unsigned other = half == 0 ? hash1(resident.qpn) : hash0(resident.qpn);
            for (unsigned target = 0; target < context_ways; target++) {
                unsigned to = bucket_location(1 - half, other, target);
                if (model.entry_at(to).valid) continue;
                MgmtOp move;
                move.table = table_context;
                move.code = code_move;
                move.index = from;
                move.index2 = to;
                if (!table_op(move)) return -1;
                location = int(from);
                break;
            }
        }

    for (unsigned slot = 0; slot < stash_slots && location < 0; slot++)
        if (!model.entry_at(stash_location(slot)).valid) location = int(stash_location(slot));
    if (location < 0) return -1;

    MgmtOp write;
    write.table = table_context;
    write.code = code_write;
    write.index = unsigned(location);
    write.data = entry.pack();
    if (!table_op(write)) return -1;
    return location;
}

// traffic

std::shared_ptr<SentFrame> TopBench::send(unsigned port, const Bytes &bytes, Time earliest) {
    auto frame = std::make_shared<SentFrame>();
    frame->id = next_frame_id++;
    frame->port = port;
    frame->bytes = bytes;

    // Which frames reach the engine is the model parser's call, made with
    // the port address of the moment the frame is queued
    ParsedFrame fields = parse_frame(bytes);
    frame->qpn = fields.dest_qp;
    frame->psn = fields.psn;
    frame->wants_descriptor =
        parse_for_port(bytes, port_mac[port], port_ip[port]).action == parser_descriptor;
    if (frame->wants_descriptor) waiting[port].push_back(frame);

    ports[port]->send(bytes, earliest, [this, frame](Time end) {
        frame->end = end;
        frame->ended = true;
        if (!frame->wants_descriptor) {
            frame->outcome = model.receive(frame->port, frame->bytes);
            decided(*frame);
        }
    });
    return frame;
}

void TopBench::decided(SentFrame &frame) {
    frame.decided = true;
    if (frame.expected_verdict >= 0 && frame.outcome.verdict != frame.expected_verdict) {
        char text[160];
        snprintf(text, sizeof text, "port %u QPN 0x%06X PSN 0x%06X: model verdict %s, the case expects %s",
                 frame.port, frame.qpn, frame.psn, verdict_name(frame.outcome.verdict),
                 verdict_name(frame.expected_verdict));
        error(text);
    }
    if (frame.expected_owed >= 0 && frame.outcome.owed != frame.expected_owed) {
        char text[160];
        snprintf(text, sizeof text, "port %u QPN 0x%06X PSN 0x%06X: model owes %s, the case expects %s",
                 frame.port, frame.qpn, frame.psn, kind_name(frame.outcome.owed), kind_name(frame.expected_owed));
        error(text);
    }
    note_owed(frame.port, frame.outcome);
    if (frame.outcome.cnp && ++cnp_pending[frame.port] > cnp_pending_peak[frame.port])
        cnp_pending_peak[frame.port] = cnp_pending[frame.port];
    if (frame.outcome.cnp && frame.outcome.owed_location >= 0) {
        std::vector<bool> &claimed = cnp_claimed[frame.port];
        size_t location = size_t(frame.outcome.owed_location);
        if (claimed.size() <= location) claimed.resize(location + 1, false);
        if (!claimed[location]) cnp_claimed_count[frame.port]++;
        claimed[location] = true;
    }
    if (on_decision) on_decision(frame.port, frame.outcome, frame);
}

// Core-domain registers change only on rising core_clk edges, so the values
// taken at the falling edge are the ones the next rising edge acts on.
void TopBench::observe_core() {
    auto *root = sim.root;
    bool clock = root->nvmeof_top__DOT__core_clk;
    if (clock == core_clock) return;
    core_clock = clock;
    if (clock) {
        core_edge();
        return;
    }
    snapshot.grant = root->nvmeof_top__DOT__engine__DOT__grant;
    // The engine's own reset synchronizer releases it, and its tick, a few
    // cycles after core_rst_n
    snapshot.core_released = root->nvmeof_top__DOT__engine_rst_n & 1;
    snapshot.ecn.enable = root->nvmeof_top__DOT__engine__DOT__ecn_enable & 1;
    snapshot.ecn.interval = root->nvmeof_top__DOT__engine__DOT__ecn_interval & 0x7F;
    snapshot.ecn.dscp = root->nvmeof_top__DOT__ecn_dscp & 0x3F;
    snapshot.release = root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__free_ack;
    snapshot.release_queue = root->nvmeof_top__DOT__queues_and_links__DOT__core__DOT__lists__DOT__free_queue;
    sample_result();
    sample_pool();
    snapshot.push = root->nvmeof_top__DOT__resp_push;
    snapshot.push_location = root->nvmeof_top__DOT__resp_loc;
    snapshot.read_valid = root->nvmeof_top__DOT__ackrd_valid;
    if (snapshot.read_valid) {
        const uint32_t *location = root->nvmeof_top__DOT__ackrd_loc.data();
        for (unsigned port = 0; port < 8; port++) snapshot.read_location[port] = bits_of(location, 13 * port, 13);
    }
    snapshot.desc_valid = root->nvmeof_top__DOT__desc_valid;
    if (snapshot.desc_valid) {
        snapshot.desc_no_unit = root->nvmeof_top__DOT__desc_no_unit;
        snapshot.desc_status = root->nvmeof_top__DOT__desc_status;
        const uint32_t *qpn = root->nvmeof_top__DOT__desc_qpn.data();
        const uint32_t *psn = root->nvmeof_top__DOT__desc_psn.data();
        for (unsigned port = 0; port < 8; port++) {
            snapshot.qpn[port] = bits_of(qpn, 24 * port, 24);
            snapshot.psn[port] = bits_of(psn, 24 * port, 24);
        }
    }
}

void TopBench::core_edge() {
    core_cycles++;
    // Cycle count from the core reset release, as the tick counter and its
    // prescaler hold it. Operations still in flight at a reset are handed
    // to the model at once, and the model is rebuilt at the release.
    // The reset asserts without the clock, so it may have come after the
    // sample and held the counter at this edge
    if (snapshot.core_released && (sim.root->nvmeof_top__DOT__engine_rst_n & 1)) {
        released_cycles++;
    } else {
        released_cycles = 0;
        run_deferred(true);
    }
    check_tick();
    follow_ecn_settings();
    run_deferred(false);

    uint8_t rising = uint8_t(snapshot.desc_valid & ~valid_last);
    for (unsigned port = 0; port < 8; port++)
        if ((rising >> port) & 1) {
            valid_since[port] = core_cycles;
            valid_since_time[port] = sim.now;
            pool_descriptor(port, (snapshot.desc_no_unit >> port) & 1, (snapshot.desc_status >> (3 * port)) & 7);
        }
    valid_last = snapshot.desc_valid;
    uint8_t reads_taken = uint8_t(snapshot.read_valid & (snapshot.grant >> 8));
    take_result();
    track_owed();
    release_units();
    pool_edge();

    uint32_t grant = snapshot.grant;
    if (!grant) return;
    lookups++;
    // The grant is seen in the handshake cycle (-2), so the operation's
    // cycle 9, where it checks and writes the CNP word, is 11 edges later
    int64_t cycle9 = int64_t(released_cycles) + 10;
    for (unsigned port = 0; port < 8; port++)
        if ((grant >> port) & (snapshot.desc_valid >> port) & 1) handshake(port, cycle9);
    if (grant & 0xFF00) ack_reads++;
    for (unsigned port = 0; port < 8; port++) {
        if (!((reads_taken >> port) & 1)) continue;
        unsigned location = snapshot.read_location[port];
        note_read(port, location);
        defer(cycle9, [this, port, location, cycle9] {
            CnpRead read = model.ack_read_cnp(port, location, cycle9);
            if (read.cleared) cnp_pending[port]--;
            if (read.parity_error) {
                char text[96];
                snprintf(text, sizeof text, "; met first by the ACK read of port %u at %.3f us", port, sim.now / 1e6);
                parity_flip.report += text;
            }
            cnp_reads[port].push_back(read);
        });
    }
    if ((grant >> 16) & 1) {
        mgmt_issue_cycle = core_cycles;
        mgmt_issue_time = sim.now;
        if (armed.empty()) {
            error("management operation issued that the bench did not commit");
        } else {
            MgmtOp op = armed.front();
            armed.pop_front();
            defer(cycle9, [this, op, cycle9] {
                ContextEntry before = op.table == table_context ? model.entry_at(op.index) : ContextEntry();
                if (op.table == table_context && cnp_unpack(model.cnp_word(op.index)).pending) edits_met_pending++;
                model_results.push_back(model.management(op, cycle9));
                note_edit(op);
                // A write or an invalidate starts a new QP at the location,
                // which is due a CNP at once
                if (op.table == table_context && (op.code == code_write || op.code == code_invalidate) &&
                    model_results.back().status != status_refused) {
                    ContextEntry after = model.entry_at(op.index);
                    if (before.valid) forget_cnp(before.remote_qpn, before.qpn);
                    if (after.valid) forget_cnp(after.remote_qpn, after.qpn);
                }
            });
        }
    }
}

void TopBench::defer(int64_t cycle, std::function<void()> action) {
    deferred.push_back(Deferred{cycle, std::move(action)});
}

void TopBench::run_deferred(bool all) {
    while (!deferred.empty() && (all || deferred.front().cycle < int64_t(released_cycles))) {
        auto action = std::move(deferred.front().action);
        deferred.pop_front();
        action();
    }
}

// The engine takes the room of a capsule's queue at the end of its cycle 6,
// and a unit that the pool releases in cycle X shows in that room from cycle
// X + 2, so a decision sees exactly the releases granted up to its cycle 4.
// A release seen on this edge is therefore handed to the model five edges
// later, ahead of any operation due on the same edge, which keeps the order
// the image saw while the model takes each operation in its cycle 9.
void TopBench::release_units() {
    uint8_t release = snapshot.release;
    snapshot.release = 0;
    for (unsigned link = 0; link < 2; link++) {
        if (!((release >> link) & 1)) continue;
        unsigned queue = (snapshot.release_queue >> (6 * link)) & 0x3F;
        releases[link]++;
        if (plant == "release" && releases[link] == 1) continue;
        if (plant == "early_release") continue;
        int64_t cycle = int64_t(released_cycles) + release_delay;
        auto place = deferred.end();
        while (place != deferred.begin() && std::prev(place)->cycle >= cycle) --place;
        deferred.insert(place, Deferred{cycle, [this, link, queue] {
            if (model.link_release(link, queue)) return;
            char text[120];
            snprintf(text, sizeof text, "link %u: release of a queue %u unit, the model's next is %s", link,
                     queue, model.release_waiting(link) ? "of another queue" : "none");
            error(text);
        }});
    }
}

void TopBench::handshake(unsigned port, int64_t cycle9) {
    descriptors++;
    unsigned status = (snapshot.desc_status >> (3 * port)) & 7;
    bool no_unit = (snapshot.desc_no_unit >> port) & 1;
    uint32_t qpn = snapshot.qpn[port];
    uint32_t psn = snapshot.psn[port];

    while (!waiting[port].empty()) {
        std::shared_ptr<SentFrame> frame = waiting[port].front();
        bool same = frame->qpn == qpn && frame->psn == psn && frame->ended;
        if (!same && frame->may_vanish) {
            waiting[port].pop_front();
            continue;
        }
        waiting[port].pop_front();
        if (!same) {
            char text[160];
            snprintf(text, sizeof text,
                     "port %u: descriptor QPN 0x%06X PSN 0x%06X, expected QPN 0x%06X PSN 0x%06X", port, qpn,
                     psn, frame->qpn, frame->psn);
            error(text);
            return;
        }
        frame->issue_cycle = core_cycles;
        frame->valid_cycle = valid_since[port];
        frame->valid_time = valid_since_time[port];
        frame->issue_time = sim.now;
        // The model judges the request in its cycle 9
        defer(cycle9, [this, frame, port, status, no_unit, cycle9] {
            if (status == status_cut_off) {
                Descriptor desc;
                desc.status = status_cut_off;
                desc.qpn = frame->qpn;
                desc.psn = frame->psn;
                frame->outcome = model.decide(port, desc, cycle9);
                count_adjust[12 * port + 0]++;
                count_adjust[12 * port + 5]++;
            } else {
                frame->outcome = model.receive(port, frame->bytes, no_unit, cycle9);
                if (status != unsigned(frame->outcome.desc.status)) {
                    char text[120];
                    snprintf(text, sizeof text, "port %u QPN 0x%06X PSN 0x%06X: descriptor status %u, model %u",
                             port, frame->qpn, frame->psn, status, unsigned(frame->outcome.desc.status));
                    error(text);
                }
            }
            if (frame->outcome.cnp_parity_error) {
                char text[96];
                snprintf(text, sizeof text, "; met first by a request of port %u at %.3f us", port, sim.now / 1e6);
                parity_flip.report += text;
            }
            decided(*frame);
        });
        return;
    }
    char text[96];
    snprintf(text, sizeof text, "port %u: descriptor QPN 0x%06X PSN 0x%06X for no frame sent", port, qpn, psn);
    error(text);
}

bool TopBench::run_until_decided(Time limit) {
    return sim.run_until(limit, [this] {
        for (auto &port : ports)
            if (!port->idle()) return false;
        for (auto &queue : waiting)
            for (auto &frame : queue)
                if (!frame->may_vanish) return false;
        return deferred.empty();
    });
}

// The image is drained when every frame is decided, every owed response
// has gone out and every queued unit is acknowledged by its controller and
// released by the pool.
bool TopBench::drain(Time limit) {
    // The model's owed records are searched again only once it has moved a
    // step, because with thousands of QPs owing the search costs more than
    // the simulation
    uint64_t searched_step = UINT64_MAX;
    bool owing = true;
    auto settled = [this, &searched_step, &owing] {
        for (auto &port : ports)
            if (!port->idle()) return false;
        for (auto &queue : waiting)
            for (auto &frame : queue)
                if (!frame->may_vanish) return false;
        if (!deferred.empty()) return false;
        if (model.step() != searched_step) {
            searched_step = model.step();
            owing = !model.pending().empty() || !model.cnp_outstanding().empty();
        }
        if (owing) return false;
        for (unsigned queue = 0; queue < queue_count_total; queue++)
            if (!model.queue_units(queue).empty()) return false;
        if (model.replay_size(0) || model.replay_size(1)) return false;
        // every acknowledged unit must also have been released by the pool
        if (model.release_waiting(0) || model.release_waiting(1)) return false;
        return links[0]->quiet() && links[1]->quiet();
    };
    if (sim.run_until(limit, settled)) {
        sim.run_for(3 * microseconds);
        bool pushed = true;
        std::string balance;
        if (!pool_balance(balance)) {
            error(balance);
            pushed = false;
        }
        for (unsigned port = 0; port < 8 && check_pushes; port++) {
            for (unsigned location : pushes_expected[port]) {
                char text[96];
                snprintf(text, sizeof text, "port %u: the model's verdict owes at location 0x%04X, never pushed", port,
                         location);
                error(text);
                pushed = false;
            }
            pushes_expected[port].clear();
        }
        check_pushes = false;
        return pushed;
    }

    char text[200];
    size_t undecided = 0;
    for (auto &queue : waiting) undecided += queue.size();
    undecided += deferred.size();
    size_t queued = 0;
    for (unsigned queue = 0; queue < queue_count_total; queue++) queued += model.queue_units(queue).size();
    snprintf(text, sizeof text,
             "not drained by %.1f us: %zu frames undecided, %zu responses owed, %zu units queued, replay %zu/%zu, "
             "acknowledged and not released %zu/%zu",
             limit / 1e6, undecided, model.pending().size(), queued, model.replay_size(0), model.replay_size(1),
             model.release_waiting(0), model.release_waiting(1));
    error(text);
    for (const OwedRecord &record : model.pending()) {
        snprintf(text, sizeof text, "  still owed: port %u QPN 0x%06X %s", record.port, record.qpn,
                 kind_name(record.kind));
        error(text);
    }
    for (const CnpOutstanding &item : model.cnp_outstanding()) {
        snprintf(text, sizeof text, "  CNP never sent: port %u QPN 0x%06X location 0x%04X, %s", item.port,
                 item.qpn, item.location, item.read ? "read and not seen at the pins" : "word still pending");
        error(text);
    }
    return false;
}

// Counters of the ports used, the engine's global events and the
// responses counted at the pins
bool TopBench::check_statistics(const std::vector<unsigned> &used) {
    std::vector<unsigned> indices;
    for (unsigned port : used)
        for (unsigned event = 0; event < 12; event++) indices.push_back(12 * port + event);
    for (unsigned index = 96; index <= 102; index++) indices.push_back(index);
    for (unsigned port : used) {
        indices.push_back(event_ce_marked(port));
        indices.push_back(event_cnp_sent(port));
    }
    indices.push_back(event_cnp_parity);

    bool good = true;
    for (unsigned index : indices) {
        long expected = long(model.counter(index)) + count_adjust[index];
        if (index < 96 && index % 12 == 11) expected = long(responses[index / 12]);
        if (index >= 136 && index < 144) expected = long(cnps[index - 136]);
        if (index == 102) expected = 0;
        uint32_t seen = management.statistic(index);
        if (long(seen) != expected) {
            char text[96];
            snprintf(text, sizeof text, "statistics counter %u reads %u, expected %ld", index, seen, expected);
            error(text);
            good = false;
        }
    }
    return good;
}
