#include "ref_responder.h"

#include <cstdio>
#include <cstring>
#include <iterator>

#include "ref_secded.h"

namespace refmodel {

namespace {

uint64_t get_bits(const Word128 &w, unsigned lsb, unsigned width) {
    uint64_t value = 0;
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = lsb + i;
        uint64_t word = bit < 64 ? w.low : w.high;
        value |= ((word >> (bit % 64)) & 1) << i;
    }
    return value;
}

void set_bits(Word128 &w, unsigned lsb, unsigned width, uint64_t value) {
    for (unsigned i = 0; i < width; i++) {
        unsigned bit = lsb + i;
        uint64_t &word = bit < 64 ? w.low : w.high;
        uint64_t mask = uint64_t(1) << (bit % 64);
        word = ((value >> i) & 1) ? word | mask : word & ~mask;
    }
}

unsigned event_received(unsigned p) { return 12 * p + 0; }
unsigned event_fcs(unsigned p) { return 12 * p + 1; }
unsigned event_icrc(unsigned p) { return 12 * p + 2; }
unsigned event_ignored(unsigned p) { return 12 * p + 3; }
unsigned event_malformed(unsigned p) { return 12 * p + 4; }
unsigned event_cut_off(unsigned p) { return 12 * p + 5; }
unsigned event_accepted(unsigned p) { return 12 * p + 6; }
unsigned event_duplicate(unsigned p) { return 12 * p + 7; }
unsigned event_out_of_sequence(unsigned p) { return 12 * p + 8; }
unsigned event_rnr(unsigned p) { return 12 * p + 9; }
unsigned event_engine_drop(unsigned p) { return 12 * p + 10; }

const unsigned event_unknown_qp = 96;
const unsigned event_pkey = 97;
const unsigned event_ecc_corrected = 98;
const unsigned event_ecc_uncorrectable = 99;
const unsigned event_refused = 100;
const unsigned event_invalid = 101;

}  // namespace

Word128 ContextEntry::pack() const {
    Word128 w;
    set_bits(w, 0, 1, valid);
    set_bits(w, 1, 24, qpn);
    set_bits(w, 25, 24, remote_qpn);
    set_bits(w, 49, 24, expected_psn);
    set_bits(w, 73, 24, msn);
    set_bits(w, 97, 4, pkey_index);
    set_bits(w, 101, 8, host);
    set_bits(w, 109, 6, queue);
    set_bits(w, 115, 2, msg_state);
    set_bits(w, 117, 1, nak_sent);
    set_bits(w, 118, 1, nak_code);
    set_bits(w, 119, 1, reserved);
    set_bits(w, 120, 8, ecn);
    return w;
}

ContextEntry ContextEntry::unpack(const Word128 &w) {
    ContextEntry e;
    e.valid = get_bits(w, 0, 1);
    e.qpn = uint32_t(get_bits(w, 1, 24));
    e.remote_qpn = uint32_t(get_bits(w, 25, 24));
    e.expected_psn = uint32_t(get_bits(w, 49, 24));
    e.msn = uint32_t(get_bits(w, 73, 24));
    e.pkey_index = unsigned(get_bits(w, 97, 4));
    e.host = unsigned(get_bits(w, 101, 8));
    e.queue = unsigned(get_bits(w, 109, 6));
    e.msg_state = unsigned(get_bits(w, 115, 2));
    e.nak_sent = get_bits(w, 117, 1);
    e.nak_code = get_bits(w, 118, 1);
    e.reserved = get_bits(w, 119, 1);
    e.ecn = unsigned(get_bits(w, 120, 8));
    return e;
}

RamWord encode_entry(const Word128 &bits) {
    RamWord word;
    word.data[0] = bits.low;
    word.data[1] = bits.high;
    word.check[0] = secded_encode(bits.low);
    word.check[1] = secded_encode(bits.high);
    return word;
}

unsigned bucket_location(unsigned half, unsigned bucket, unsigned way) {
    return ((half & 1) << 11) | ((bucket & 0x1FF) << 2) | (way & 3);
}

unsigned stash_location(unsigned slot) { return stash_flag | (slot & 0xF); }

bool location_ok(unsigned location) {
    if (location & stash_flag) return (location & ~(stash_flag | 0xFu)) == 0;
    return location < 4096;
}

unsigned hash0(uint32_t q) { return (q & 0x1FF) ^ ((q >> 9) & 0x1FF) ^ ((q >> 18) & 0x3F); }

unsigned hash1(uint32_t q) {
    unsigned rotated = ((q & 0x1F) << 4) | ((q >> 5) & 0xF);
    unsigned top = (((q >> 18) & 0x3F) << 3) | ((q >> 21) & 0x7);
    return rotated ^ ((q >> 9) & 0x1FF) ^ top;
}

const char *verdict_name(int verdict) {
    switch (verdict) {
    case verdict_accept: return "accept";
    case verdict_accept_refused: return "accept refused";
    case verdict_duplicate: return "duplicate";
    case verdict_out_of_sequence: return "out of sequence";
    case verdict_rnr: return "RNR";
    case verdict_invalid: return "invalid request";
    case verdict_drop: return "drop";
    case verdict_ignored: return "ignored";
    }
    return "?";
}

const char *resume_name(int result) {
    switch (result) {
    case resume_taken: return "taken";
    case resume_rebased: return "rebased";
    case resume_protocol_error: return "protocol error";
    }
    return "?";
}

const char *reason_name(int reason) {
    switch (reason) {
    case reason_none: return "none";
    case reason_fcs: return "FCS";
    case reason_icrc: return "iCRC";
    case reason_cut_off: return "cut off";
    case reason_malformed: return "malformed";
    case reason_unknown_qp: return "unknown QP";
    case reason_pkey: return "P_Key";
    case reason_ecc: return "ECC";
    }
    return "?";
}

// Words an operation reads: a request both hashed buckets, an edit or an
// ACK read the bucket of its location in that half, and a move also that
// of its target. The stash has no RAM word.
static std::vector<unsigned> request_reads(uint32_t qpn) {
    std::vector<unsigned> locations;
    for (unsigned way = 0; way < context_ways; way++) {
        locations.push_back(bucket_location(0, hash0(qpn), way));
        locations.push_back(bucket_location(1, hash1(qpn), way));
    }
    return locations;
}

static void add_bucket_reads(unsigned location, std::vector<unsigned> &locations) {
    if (location & stash_flag) return;
    for (unsigned way = 0; way < context_ways; way++) locations.push_back((location & ~3u) | way);
}

Responder::Responder()
    : ram_(4096 + stash_slots, encode_entry(Word128())), access_(2048), cnp_(owed_bitmap_size) {
    for (unsigned p = 0; p < 8; p++) {
        port_mac_[p] = 0;
        port_ip_[p] = 0;
        owed_bits_[p].assign(owed_bitmap_size, false);
    }
    for (unsigned q = 0; q < queue_count_total; q++) {
        limit_[q] = link_unit_cap;
        count_[q] = 0;
    }
    std::memset(namespace_, 0, sizeof namespace_);
    std::memset(host_mac_, 0, sizeof host_mac_);
    std::memset(host_ip_, 0, sizeof host_ip_);
    std::memset(host_broadcast_, 0, sizeof host_broadcast_);
    std::memset(pkey_, 0, sizeof pkey_);
    std::memset(counters_, 0, sizeof counters_);
    sweep_cnp_words();
}

// Configuration

void Responder::set_port(unsigned port, uint64_t mac, uint32_t ip) {
    port_mac_[port] = mac;
    port_ip_[port] = ip;
    step_++;
    refresh();
}

void Responder::set_queue_limit(unsigned queue, unsigned limit) {
    limit_[queue] = limit & 0x1FF;
    step_++;
    refresh();
}

void Responder::set_rnr_timer(unsigned timer) {
    rnr_timer_ = timer & 0x1F;
    step_++;
    refresh();
}

enum EcnField { ecn_field_enable, ecn_field_interval, ecn_field_dscp };

void Responder::apply_ecn_change(int field, unsigned value) {
    if (field == ecn_field_enable) ecn_.enable = value != 0;
    if (field == ecn_field_interval) ecn_.interval = value > ecn_interval_max ? ecn_interval_max : value;
    if (field == ecn_field_dscp) ecn_.dscp = value & 0x3F;
}

// Changes wait in the order of their cycles, and those of one cycle in the
// order given
void Responder::schedule_ecn_change(int field, unsigned value, int64_t from) {
    step_++;
    if (from < 0) {
        apply_ecn_change(field, value);
        return;
    }
    auto place = ecn_changes_.end();
    while (place != ecn_changes_.begin() && std::prev(place)->from > from) --place;
    ecn_changes_.insert(place, EcnChange{from, field, value});
}

void Responder::set_ecn_enable(bool enable, int64_t from) {
    schedule_ecn_change(ecn_field_enable, enable, from);
}

unsigned Responder::set_ecn_interval(unsigned interval, int64_t from) {
    schedule_ecn_change(ecn_field_interval, interval, from);
    return interval > ecn_interval_max ? ecn_interval_max : interval;
}

void Responder::set_ecn_dscp(unsigned dscp, int64_t from) {
    schedule_ecn_change(ecn_field_dscp, dscp, from);
}

unsigned Responder::set_ecn(const EcnSettings &settings, int64_t from) {
    set_ecn_enable(settings.enable, from);
    set_ecn_dscp(settings.dscp, from);
    return set_ecn_interval(settings.interval, from);
}

// An operation given with cycle 9 = c takes the settings of cycle c - 2
void Responder::advance(int64_t cycle) {
    if (cycle >= 0) cycle_ = cycle;
    while (!ecn_changes_.empty() && ecn_changes_.front().from <= cycle_ - ecn_sample_lead) {
        apply_ecn_change(ecn_changes_.front().field, ecn_changes_.front().value);
        ecn_changes_.pop_front();
    }
}

// Context storage

unsigned Responder::storage_index(unsigned location) {
    if (location & stash_flag) return 4096 + (location & 0xF);
    return location & 0xFFF;
}

bool Responder::decode_at(unsigned location, Word128 &bits, bool &corrected,
                          bool &uncorrectable) const {
    const RamWord &word = ram_[storage_index(location)];
    SecdedResult low = secded_decode(word.data[0], word.check[0]);
    SecdedResult high = secded_decode(word.data[1], word.check[1]);
    bits.low = low.data;
    bits.high = high.data;
    corrected = low.corrected || high.corrected;
    uncorrectable = low.uncorrectable || high.uncorrectable;
    return !uncorrectable;
}

void Responder::store(unsigned location, const ContextEntry &entry) {
    write_ram(location, encode_entry(entry.pack()));
}

ContextEntry Responder::entry_at(unsigned location) const {
    Word128 bits;
    bool corrected, uncorrectable;
    decode_at(location, bits, corrected, uncorrectable);
    return ContextEntry::unpack(bits);
}

RamWord Responder::ram_word(unsigned location) const { return ram_[storage_index(location)]; }

void Responder::flip_ram_bit(unsigned location, unsigned bit) {
    RamWord &word = ram_[storage_index(location)];
    unsigned half = bit / 72;
    unsigned offset = bit % 72;
    if (offset < 64)
        word.data[half] ^= uint64_t(1) << offset;
    else
        word.check[half] ^= uint8_t(1u << (offset - 64));
}

// CNP words

uint16_t Responder::cnp_word(unsigned location) const {
    return location_ok(location) ? cnp_[storage_index(location)] : 0;
}

void Responder::set_cnp_word(unsigned location, uint16_t bits) {
    if (location_ok(location)) cnp_[storage_index(location)] = bits & 0xFFF;
}

void Responder::flip_cnp_bit(unsigned location, unsigned bit) {
    if (location_ok(location)) cnp_[storage_index(location)] ^= uint16_t(1u << (bit % 12));
}

// The sweep writes table word a in cycle a and every stash word once every
// 16 cycles, the last time in cycle 4,080 + slot
void Responder::sweep_cnp_words(SweepStamp stamp) {
    for (unsigned index = 0; index < owed_bitmap_size; index++) {
        int64_t written = index < 4096 ? int64_t(index) : int64_t(4080 + index - 4096);
        CnpWord word;
        word.time = stamp == sweep_stamp_write_tick ? tick_of_cycle(written) : 0;
        cnp_[index] = cnp_pack(word);
    }
    step_++;
}

// A word with bad parity is written back as not pending with the present
// tick, counted, and then reads as not pending and not due
CnpWord Responder::read_cnp(unsigned location, Outcome *outcome, bool &bad) {
    uint16_t bits = cnp_[storage_index(location)];
    if (cnp_watching_ && inject_.location == location) cnp_watching_ = false;
    bad = !cnp_parity_ok(bits);
    if (!bad) return cnp_unpack(bits);
    CnpWord repaired;
    repaired.time = tick();
    write_cnp(location, cnp_pack(repaired));
    event(outcome, event_cnp_parity);
    if (outcome) outcome->cnp_parity_error = true;
    return repaired;
}

// A write, an invalidate and a move source leave a word that is due at once
uint16_t Responder::cleared_cnp() const {
    CnpWord word;
    word.time = (tick() + tick_wrap - (ecn_.interval + cnp_guard)) % tick_wrap;
    return cnp_pack(word);
}

// A due request sets pending and its port, keeps the time and pushes its
// location, and leaves the owed responses of every port alone
void Responder::claim_cnp(unsigned port, unsigned location, const CnpWord &word,
                          Outcome &outcome) {
    if (!ecn_.enable || word.pending) return;
    if (cnp_age(tick(), word.time) < ecn_.interval + cnp_guard) return;
    CnpWord claimed = word;
    claimed.pending = true;
    claimed.port = port;
    write_cnp(location, cnp_pack(claimed));
    owed_bits_[port][storage_index(location)] = true;
    outcome.owed_location = int(location);
    outcome.cnp = true;
}

CnpRead Responder::read_cnp_for_ack(unsigned port, unsigned location) {
    CnpRead read;
    CnpWord word = read_cnp(location, nullptr, read.parity_error);
    if (read.parity_error || !word.pending || word.port != port) return read;
    CnpWord stamped;
    stamped.time = tick();
    write_cnp(location, cnp_pack(stamped));
    read.cleared = true;
    return read;
}

// The read clears the word also while ECN handling is disabled, but sends
// only while it is enabled and the location holds a valid entry
void Responder::send_cnp(unsigned port, const ContextEntry &entry, CnpRead &read) {
    if (!read.cleared || !ecn_.enable || !entry.valid) return;
    read.cnp = true;
    read.params.local_qpn = entry.qpn;
    read.params.remote_qpn = entry.remote_qpn;
    read.params.pkey = pkey_[entry.pkey_index];
    read.params.dscp = uint8_t(ecn_.dscp);
    read.params.dst_mac = host_mac_[entry.host];
    read.params.dst_ip = host_ip_[entry.host];
    read.params.src_mac = port_mac_[port];
    read.params.src_ip = port_ip_[port];
    cnp_frames_[port].push_back(read.params);
}

CnpRead Responder::ack_read_cnp(unsigned port, unsigned location, int64_t cycle) {
    step_++;
    advance(cycle);
    if (!location_ok(location)) return CnpRead();
    CnpRead read = read_cnp_for_ack(port, location);
    Word128 bits;
    read.ecc_flag = read_by_location(location, bits);
    if (read.ecc_flag < 0) send_cnp(port, ContextEntry::unpack(bits), read);
    return read;
}

// An ACK read by location reads its bucket, repairs a single-bit error of
// the entry's word and counts what it found, -1 or the location flagged
int Responder::read_by_location(unsigned location, Word128 &bits) {
    bool corrected, uncorrectable;
    std::vector<unsigned> reads;
    add_bucket_reads(location, reads);
    engine_reads(reads);
    decode_at(location, bits, corrected, uncorrectable);
    if (corrected && !uncorrectable) write_ram(location, encode_entry(bits));
    engine_done();
    if (uncorrectable) {
        counters_[event_ecc_uncorrectable]++;
        return int(location);
    }
    if (corrected) counters_[event_ecc_corrected]++;
    return -1;
}

std::vector<CnpOutstanding> Responder::cnp_outstanding() const {
    std::vector<CnpOutstanding> list;
    for (unsigned index = 0; index < owed_bitmap_size; index++) {
        uint16_t bits = cnp_[index];
        CnpWord word = cnp_unpack(bits);
        if (!cnp_parity_ok(bits) || !word.pending) continue;
        CnpOutstanding item;
        item.location = index < 4096 ? index : stash_location(index - 4096);
        item.port = word.port;
        item.qpn = entry_at(item.location).qpn;
        list.push_back(item);
    }
    for (unsigned port = 0; port < 8; port++)
        for (const CnpParams &params : cnp_frames_[port]) {
            CnpOutstanding item;
            int location = find_qp(params.local_qpn);
            item.location = location < 0 ? 0 : unsigned(location);
            item.port = port;
            item.qpn = params.local_qpn;
            item.read = true;
            list.push_back(item);
        }
    return list;
}

// Candidates are searched in the order half 0 ways 0..3, half 1 ways 0..3,
// stash 0..15, and the first match is selected. A candidate whose low word is
// uncorrectable has no trusted tag, so it never matches. The flag names the
// selected entry when its high word is uncorrectable, and otherwise the first
// candidate with an uncorrectable low word.
Responder::Lookup Responder::lookup(uint32_t qpn) const {
    std::vector<unsigned> candidates;
    for (unsigned way = 0; way < context_ways; way++)
        candidates.push_back(bucket_location(0, hash0(qpn), way));
    for (unsigned way = 0; way < context_ways; way++)
        candidates.push_back(bucket_location(1, hash1(qpn), way));
    for (unsigned slot = 0; slot < stash_slots; slot++) candidates.push_back(stash_location(slot));

    Lookup found;
    int first_bad_tag = -1;
    for (unsigned location : candidates) {
        const RamWord &word = ram_[storage_index(location)];
        SecdedResult low = secded_decode(word.data[0], word.check[0]);
        if (low.uncorrectable) {
            if (first_bad_tag < 0) first_bad_tag = int(location);
            continue;
        }
        if (found.location >= 0) continue;

        Word128 bits;
        bool corrected, uncorrectable;
        decode_at(location, bits, corrected, uncorrectable);
        ContextEntry entry = ContextEntry::unpack(bits);
        if (!entry.valid || entry.qpn != qpn) continue;
        found.location = int(location);
        found.ecc_error = uncorrectable;
        found.corrected = corrected;
        found.entry = entry;
    }
    found.flag = found.ecc_error ? found.location : first_bad_tag;
    return found;
}

// Every lookup of a request or an ACK read repairs a corrected selection and
// reports what it saw, whatever becomes of the operation
Responder::Lookup Responder::lookup_and_repair(uint32_t qpn, Outcome *outcome) {
    Lookup found = lookup(qpn);
    if (found.location >= 0 && found.corrected && !found.ecc_error) {
        store(unsigned(found.location), found.entry);
        event(outcome, event_ecc_corrected);
    }
    if (found.flag >= 0) event(outcome, event_ecc_uncorrectable);
    if (outcome) outcome->ecc_flag = found.flag;
    return found;
}

int Responder::find_qp(uint32_t qpn) const {
    Lookup found = lookup(qpn);
    return found.ecc_error ? -1 : found.location;
}

// Management

MgmtResult Responder::management(const MgmtOp &op, int64_t cycle) {
    MgmtResult result;
    step_++;
    advance(cycle);

    if (op.table == table_context) {
        // Refused before the location is read: a masked write that selects
        // the valid bit or the tag, and a move to a bad or the same location
        bool mask_tag = (op.mask.low & 0x1FFFFFF) != 0;
        bool bad_target = !location_ok(op.index2) || op.index2 == op.index;
        if (!location_ok(op.index) || op.code > code_move ||
            (op.code == code_masked_write && mask_tag) || (op.code == code_move && bad_target)) {
            result.status = status_refused;
            return result;
        }
        std::vector<unsigned> reads;
        add_bucket_reads(op.index, reads);
        if (op.code == code_move) add_bucket_reads(op.index2, reads);
        engine_reads(reads);
        manage_context(op, result);
        engine_done();
        refresh();
        return result;
    }

    bool write = op.code == code_write;
    if (op.code != code_read && !write) {
        result.status = status_refused;
        return result;
    }

    switch (op.table) {
    case table_namespace:
        if (op.index >= 1024) break;
        if (write) namespace_[op.index] = uint8_t(op.data.low & 3);
        result.rdata.low = namespace_[op.index];
        return result;

    case table_access:
        if (op.index >= 2048) break;
        if (write) access_[op.index] = op.data;
        result.rdata = access_[op.index];
        return result;

    case table_host:
        if (op.index >= 256) break;
        if (write) {
            host_mac_[op.index] = op.data.low & 0xFFFFFFFFFFFFull;
            host_ip_[op.index] = uint32_t(get_bits(op.data, 48, 32));
            host_broadcast_[op.index] = get_bits(op.data, 80, 1);
            refresh();
        }
        set_bits(result.rdata, 0, 48, host_mac_[op.index]);
        set_bits(result.rdata, 48, 32, host_ip_[op.index]);
        set_bits(result.rdata, 80, 1, host_broadcast_[op.index]);
        return result;

    case table_pkey:
        if (op.index >= 16) break;
        if (write) {
            pkey_[op.index] = uint16_t(op.data.low);
            refresh();
        }
        result.rdata.low = pkey_[op.index];
        return result;
    }
    result.status = status_refused;
    return result;
}

// A context edit that got past the refusals, which read nothing
void Responder::manage_context(const MgmtOp &op, MgmtResult &result) {
    // Every edit reads the CNP word of its location too. A bad word is
    // written back at once, so only a write, an invalidate and a move
    // change it further.
    bool cnp_bad = false;
    CnpWord cnp_word = read_cnp(op.index, nullptr, cnp_bad);

    // Every edit reads its location first, a write too, and counts what
    // it found there
    Word128 bits;
    bool corrected, uncorrectable;
    decode_at(op.index, bits, corrected, uncorrectable);
    if (uncorrectable) {
        counters_[event_ecc_uncorrectable]++;
        result.ecc_flag = int(op.index);
    } else if (corrected) {
        counters_[event_ecc_corrected]++;
    }
    unsigned ecc_status =
        uncorrectable ? status_uncorrectable : corrected ? status_corrected : status_done;

    // Masked write and move leave a damaged entry as it is. Write and
    // invalidate replace it.
    if (uncorrectable && (op.code == code_masked_write || op.code == code_move)) {
        result.status = status_uncorrectable;
        return;
    }
    if (corrected && op.code == code_read) write_ram(op.index, encode_entry(bits));

    switch (op.code) {
    case code_read:
        result.rdata = bits;
        result.status = ecc_status;
        break;

    // A write goes only onto a location that is not valid, and the QP it
    // brings starts with nothing owed. A location with an uncorrectable
    // error can be written, because that is how management repairs it.
    case code_write: {
        if (!uncorrectable && get_bits(bits, 0, 1)) {
            result.status = status_refused;
            break;
        }
        ContextEntry after = ContextEntry::unpack(op.data);
        for (auto &item : owed_)
            if (after.valid && item.second.qpn == after.qpn) item.second.gone = true;
        write_ram(op.index, encode_entry(op.data));
        write_cnp(op.index, cleared_cnp());
        break;
    }

    case code_masked_write:
        result.status = ecc_status;
        bits.low = (bits.low & ~op.mask.low) | (op.data.low & op.mask.low);
        bits.high = (bits.high & ~op.mask.high) | (op.data.high & op.mask.high);
        write_ram(op.index, encode_entry(bits));
        result.rdata = bits;
        break;

    // Only the valid bit is cleared, and the word gets fresh check bits.
    // After an uncorrectable error the other bits are whatever the decoder
    // gave, which is allowed because they read back as undefined.
    case code_invalidate:
        result.status = ecc_status;
        set_bits(bits, 0, 1, 0);
        write_ram(op.index, encode_entry(bits));
        write_cnp(op.index, cleared_cnp());
        break;

    // Moves go between the halves or to or from the stash, because the
    // source and the destination are written in the same slot
    case code_move: {
        unsigned source = op.index;
        unsigned target = op.index2;
        bool same_ram = !(source & stash_flag) && !(target & stash_flag) &&
                        ((source >> 11) & 1) == ((target >> 11) & 1);
        if (same_ram || !get_bits(bits, 0, 1) || entry_at(target).valid) {
            result.status = status_refused;
            break;
        }
        write_ram(target, encode_entry(bits));
        for (unsigned port = 0; port < 8; port++)
            if (owed(port, uint32_t(get_bits(bits, 1, 24))) != kind_none)
                owed_bits_[port][storage_index(target)] = true;
        Word128 cleared = bits;
        set_bits(cleared, 0, 1, 0);
        write_ram(source, encode_entry(cleared));

        // The CNP word goes along, repaired if it was bad, and a pending
        // one pushes the destination to the port it names
        write_cnp(target, cnp_pack(cnp_word));
        if (cnp_word.pending) owed_bits_[cnp_word.port][storage_index(target)] = true;
        write_cnp(source, cleared_cnp());
        result.rdata = bits;
        result.status = ecc_status;
        break;
    }
    }
}

MgmtResult Responder::write_context(unsigned location, const ContextEntry &entry, int64_t cycle) {
    MgmtOp op;
    op.table = table_context;
    op.code = code_write;
    op.index = location;
    op.data = entry.pack();
    return management(op, cycle);
}

int Responder::insert_qp(const ContextEntry &entry, int64_t cycle) {
    std::vector<unsigned> places;
    for (unsigned way = 0; way < context_ways; way++)
        places.push_back(bucket_location(0, hash0(entry.qpn), way));
    for (unsigned way = 0; way < context_ways; way++)
        places.push_back(bucket_location(1, hash1(entry.qpn), way));
    for (unsigned slot = 0; slot < stash_slots; slot++) places.push_back(stash_location(slot));
    for (unsigned location : places) {
        if (entry_at(location).valid) continue;
        write_context(location, entry, cycle);
        return int(location);
    }
    return -1;
}

void Responder::write_namespace(uint32_t nsid, bool valid, unsigned link) {
    MgmtOp op;
    op.table = table_namespace;
    op.code = code_write;
    op.index = nsid - 1;
    op.data.low = (uint64_t(link & 1) << 1) | (valid ? 1 : 0);
    management(op);
}

void Responder::set_access(uint32_t nsid, unsigned host, bool allowed) {
    MgmtOp op;
    op.table = table_access;
    op.code = code_write;
    op.index = ((nsid - 1) << 1) | (host >> 7);
    op.data = access_[op.index & 0x7FF];
    set_bits(op.data, host & 0x7F, 1, allowed);
    management(op);
}

void Responder::write_host(unsigned host, uint64_t mac, uint32_t ip, bool broadcast) {
    MgmtOp op;
    op.table = table_host;
    op.code = code_write;
    op.index = host;
    set_bits(op.data, 0, 48, mac);
    set_bits(op.data, 48, 32, ip);
    set_bits(op.data, 80, 1, broadcast);
    management(op);
}

void Responder::write_pkey(unsigned index, uint16_t pkey) {
    MgmtOp op;
    op.table = table_pkey;
    op.code = code_write;
    op.index = index;
    op.data.low = pkey;
    management(op);
}

// Verdicts

void Responder::event(Outcome *outcome, unsigned index) {
    counters_[index]++;
    if (outcome) outcome->events.push_back(index);
}

bool Responder::namespace_ok(const Descriptor &desc, const ContextEntry &entry) const {
    if (!desc.has_nsid) return false;
    if (desc.nsid == 0) return true;
    if (desc.nsid == 0xFFFFFFFFu) return host_broadcast_[entry.host];
    if (desc.nsid > 1024) return false;
    unsigned index = desc.nsid - 1;
    bool valid = namespace_[index] & 1;
    unsigned link = (namespace_[index] >> 1) & 1;
    const Word128 &row = access_[(index << 1) | (entry.host >> 7)];
    return valid && link == (entry.queue >> 5) && get_bits(row, entry.host & 0x7F, 1);
}

bool Responder::opcode_ok(const Descriptor &desc, const ContextEntry &entry) const {
    bool idle = entry.msg_state == 0;
    bool inside = entry.msg_state == 1;
    switch (desc.opcode) {
    case op_send_only: return idle && desc.length <= max_capsule_bytes;
    case op_write_first: return idle;
    case op_write_middle: return inside;
    case op_write_last: return inside;
    case op_write_only: return idle;
    }
    return false;
}

// Split a payload into units: a WRITE First or Only puts its RETH alone in
// the first unit, and the data follows in 64-byte units
std::vector<Unit> Responder::make_units(const Descriptor &desc, const ParsedFrame *parsed,
                                        unsigned queue, bool refused) const {
    std::vector<Unit> units;
    Unit base;
    base.queue = queue;
    base.qpn = desc.qpn;

    if (opcode_has_reth(desc.opcode)) {
        Unit reth = base;
        reth.kind = unit_reth;
        reth.length = 16;
        if (parsed && parsed->has_reth) {
            for (int i = 0; i < 8; i++) reth.data[i] = uint8_t(parsed->reth_va >> (56 - 8 * i));
            for (int i = 0; i < 4; i++) {
                reth.data[8 + i] = uint8_t(parsed->reth_rkey >> (24 - 8 * i));
                reth.data[12 + i] = uint8_t(parsed->reth_length >> (24 - 8 * i));
            }
        }
        units.push_back(reth);
    }

    unsigned data_kind = unit_write_data;
    if (desc.opcode == op_send_only) data_kind = refused ? unit_refused : unit_capsule;
    for (unsigned offset = 0; offset < desc.length; offset += 64) {
        Unit unit = base;
        unit.kind = data_kind;
        unit.length = desc.length - offset < 64 ? desc.length - offset : 64;
        if (parsed)
            for (unsigned i = 0; i < unit.length && offset + i < parsed->payload.size(); i++)
                unit.data[i] = parsed->payload[offset + i];
        units.push_back(unit);
    }

    if (!units.empty()) {
        units.front().first = true;
        units.back().last = true;
        units.back().msg_end = opcode_ends_message(desc.opcode);
    }
    return units;
}

Outcome Responder::receive(unsigned port, const Bytes &frame, bool no_unit, int64_t cycle) {
    Outcome outcome;
    step_++;
    advance(cycle);
    outcome.step = step_;
    event(&outcome, event_received(port));

    ParserResult parsed = parse_for_port(frame, port_mac_[port], port_ip_[port]);
    if (parsed.action == parser_ignored) {
        event(&outcome, event_ignored(port));
        outcome.verdict = verdict_ignored;
        return outcome;
    }
    if (parsed.action == parser_runt) {
        event(&outcome, event_malformed(port));
        outcome.verdict = verdict_drop;
        outcome.reason = reason_malformed;
        return outcome;
    }

    Descriptor desc = parsed.desc;
    desc.no_unit = no_unit;
    if (desc.status == status_fcs) event(&outcome, event_fcs(port));
    if (desc.status == status_icrc) event(&outcome, event_icrc(port));
    if (desc.status == status_malformed) event(&outcome, event_malformed(port));
    if (desc.status == status_cut_off) event(&outcome, event_cut_off(port));
    if (desc.status == status_good && desc.ecn_ce) event(&outcome, event_ce_marked(port));

    decide_into(port, desc, &parsed.parsed, outcome);
    refresh();
    return outcome;
}

Outcome Responder::decide(unsigned port, const Descriptor &desc, int64_t cycle) {
    Outcome outcome;
    step_++;
    advance(cycle);
    outcome.step = step_;
    decide_into(port, desc, nullptr, outcome);
    refresh();
    return outcome;
}

void Responder::decide_into(unsigned port, const Descriptor &desc, const ParsedFrame *parsed,
                            Outcome &outcome) {
    outcome.has_descriptor = true;
    outcome.desc = desc;
    outcome.verdict = verdict_drop;

    // A bad descriptor still takes its slot and looks its QP up, so a
    // single-bit error it meets is repaired, but nothing else changes
    engine_reads(request_reads(desc.qpn));
    Lookup found = lookup_and_repair(desc.qpn, &outcome);
    pool_faults_for_frame(port, desc, outcome);

    // A good request that finds its QP reads the CNP word, also when it is
    // then dropped for its P_Key or an uncorrectable entry, and one that
    // reaches a context decision may claim a CNP
    bool cnp_reads = found.location >= 0 && desc.status == status_good &&
                     desc.opcode != op_acknowledge;
    bool cnp_bad = false;
    CnpWord cnp_word;
    if (cnp_reads) cnp_word = read_cnp(unsigned(found.location), &outcome, cnp_bad);
    bool decided = decide_context(port, desc, parsed, found, outcome);
    if (decided && cnp_reads && desc.ecn_ce && !cnp_bad)
        claim_cnp(port, unsigned(found.location), cnp_word, outcome);
    engine_done();
}

// Verdict of a request, false when it is dropped before its context decision
bool Responder::decide_context(unsigned port, const Descriptor &desc, const ParsedFrame *parsed,
                               const Lookup &found, Outcome &outcome) {
    if (desc.status != status_good) {
        static const int reasons[5] = {reason_none, reason_fcs, reason_icrc, reason_cut_off,
                                       reason_malformed};
        outcome.reason = desc.status < 5 ? reasons[desc.status] : reason_malformed;
        return false;
    }

    // Lookup and P_Key
    if (found.location < 0) {
        outcome.reason = reason_unknown_qp;
        event(&outcome, event_unknown_qp);
        event(&outcome, event_engine_drop(port));
        return false;
    }
    outcome.location = found.location;
    if (found.ecc_error) {
        outcome.reason = reason_ecc;
        event(&outcome, event_engine_drop(port));
        return false;
    }
    ContextEntry entry = found.entry;
    unsigned location = unsigned(found.location);
    outcome.queue = entry.queue;
    if (pkey_[entry.pkey_index] != desc.pkey) {
        outcome.reason = reason_pkey;
        event(&outcome, event_pkey);
        event(&outcome, event_engine_drop(port));
        return false;
    }

    // PSN window: ahead by 1 to 2^23 - 1 is out of sequence, behind is a
    // duplicate
    uint32_t distance = (desc.psn - entry.expected_psn) & 0xFFFFFF;
    if (distance != 0 && distance < 0x800000) {
        outcome.verdict = verdict_out_of_sequence;
        event(&outcome, event_out_of_sequence(port));
        if (!entry.nak_sent) {
            entry.nak_sent = true;
            entry.nak_code = false;
            store(location, entry);
            owe(port, location, desc.qpn, kind_nak_sequence, false, outcome);
        }
        return true;
    }
    if (distance != 0) {
        outcome.verdict = verdict_duplicate;
        event(&outcome, event_duplicate(port));
        owe(port, location, desc.qpn, kind_ack, true, outcome);
        return true;
    }

    // New packet
    if (!opcode_ok(desc, entry)) {
        outcome.verdict = verdict_invalid;
        event(&outcome, event_invalid);
        event(&outcome, event_engine_drop(port));
        if (!entry.nak_sent) {
            entry.nak_sent = true;
            entry.nak_code = true;
            store(location, entry);
            owe(port, location, desc.qpn, kind_nak_invalid, false, outcome);
        }
        return true;
    }
    // No room owes an RNR NAK on every retry, so a host resending into a
    // full queue keeps counting RNR retries instead of transport timeouts.
    // The flag still silences the out-of-sequence packets behind it.
    if (desc.no_unit || desc.unit_count > room(entry.queue)) {
        outcome.verdict = verdict_rnr;
        event(&outcome, event_rnr(port));
        if (!entry.nak_sent) {
            entry.nak_sent = true;
            store(location, entry);
        }
        owe(port, location, desc.qpn, kind_rnr, false, outcome);
        return true;
    }

    bool refused = desc.opcode == op_send_only && !namespace_ok(desc, entry);
    outcome.verdict = refused ? verdict_accept_refused : verdict_accept;
    event(&outcome, event_accepted(port));
    if (refused) event(&outcome, event_refused);

    std::vector<Unit> units = make_units(desc, parsed, entry.queue, refused);
    take_pool_faults(units);
    for (const Unit &unit : units) queues_[entry.queue].push_back(unit);
    count_[entry.queue] += unsigned(units.size());
    outcome.units_linked = unsigned(units.size());

    entry.expected_psn = (entry.expected_psn + 1) & 0xFFFFFF;
    if (opcode_ends_message(desc.opcode)) entry.msn = (entry.msn + 1) & 0xFFFFFF;
    if (desc.opcode == op_write_first) entry.msg_state = 1;
    if (desc.opcode == op_write_last) entry.msg_state = 0;
    entry.nak_sent = false;
    store(location, entry);
    owe(port, location, desc.qpn, kind_ack, false, outcome);
    return true;
}

// Owed responses

// Every verdict that owes sets the location's bit, whatever was owed before
void Responder::owe(unsigned port, unsigned location, uint32_t qpn, int kind, bool duplicate,
                    Outcome &outcome) {
    owed_bits_[port][storage_index(location)] = true;
    outcome.owed_location = int(location);
    uint32_t key = (port << 24) | qpn;
    auto it = owed_.find(key);
    bool fresh = it == owed_.end() || it->second.gone;
    OwedRecord &record = owed_[key];
    if (fresh) {
        record = OwedRecord();
        record.port = port;
        record.qpn = qpn;
    }
    bool owing = false;
    for (const ResponseCandidate &candidate : record.candidates) owing |= candidate.owing;

    // Pushed when nothing was owed, and on every duplicate
    outcome.push = !owing || duplicate;

    // A duplicate never replaces an owed NAK or RNR NAK. The builder may have
    // read the NAK just before, and then owes the ACK, so that ACK is kept as
    // a candidate that need not come.
    ResponseCandidate candidate;
    candidate.step = step_;
    if (duplicate && owing && record.kind != kind_ack) {
        OwedRecord as_ack = record;
        as_ack.kind = kind_ack;
        if (current_params(as_ack, candidate.params)) record.candidates.push_back(candidate);
        record.alternate_ack = true;
        outcome.owed = presented_kind(record);
        return;
    }

    record.kind = kind;
    record.alternate_ack = false;
    outcome.owed = presented_kind(record);
    candidate.owing = true;
    if (current_params(record, candidate.params)) record.candidates.push_back(candidate);
}

// The owed state keeps two bits (none, ACK, NAK, RNR NAK), so a NAK is sent
// with the syndrome of the entry's NAK code at the time of the read
static int kind_with_nak_code(int kind, const ContextEntry &entry) {
    if (kind != kind_nak_sequence && kind != kind_nak_invalid) return kind;
    return entry.nak_code ? kind_nak_invalid : kind_nak_sequence;
}

int Responder::presented_kind(const OwedRecord &record) const {
    Lookup found = lookup(record.qpn);
    if (found.location < 0 || found.ecc_error) return record.kind;
    return kind_with_nak_code(record.kind, found.entry);
}

bool Responder::current_params(const OwedRecord &record, ResponseParams &params) const {
    Lookup found = lookup(record.qpn);
    if (found.location < 0 || found.ecc_error) return false;
    const ContextEntry &entry = found.entry;
    params.kind = kind_with_nak_code(record.kind, entry);
    params.local_qpn = record.qpn;
    params.remote_qpn = entry.remote_qpn;
    params.psn = record.kind == kind_ack ? (entry.expected_psn - 1) & 0xFFFFFF : entry.expected_psn;
    params.msn = entry.msn;
    params.pkey = pkey_[entry.pkey_index];
    params.credit = credit_code(room(entry.queue));
    params.rnr_timer = uint8_t(rnr_timer_);
    params.dst_mac = host_mac_[entry.host];
    params.dst_ip = host_ip_[entry.host];
    params.src_mac = port_mac_[record.port];
    params.src_ip = port_ip_[record.port];
    return true;
}

void Responder::refresh() {
    for (auto &item : owed_) {
        OwedRecord &record = item.second;
        if (record.gone) continue;
        ResponseCandidate candidate;
        candidate.step = step_;
        if (!current_params(record, candidate.params)) {
            record.gone = true;
            continue;
        }
        if (record.candidates.empty() ||
            !same_frame(record.candidates.back().params, candidate.params))
            record.candidates.push_back(candidate);
        if (!record.alternate_ack) continue;

        OwedRecord as_ack = record;
        as_ack.kind = kind_ack;
        current_params(as_ack, candidate.params);
        for (auto past = record.candidates.rbegin(); past != record.candidates.rend(); ++past) {
            if (past->params.kind != kind_ack) continue;
            if (!same_frame(past->params, candidate.params)) record.candidates.push_back(candidate);
            break;
        }
    }
}

int Responder::owed(unsigned port, uint32_t qpn) const {
    auto it = owed_.find((port << 24) | qpn);
    if (it == owed_.end() || it->second.gone) return kind_none;
    for (const ResponseCandidate &candidate : it->second.candidates)
        if (candidate.owing) return presented_kind(it->second);
    return kind_none;
}

bool Responder::response_params(unsigned port, uint32_t qpn, ResponseParams &params) const {
    int kind = owed(port, qpn);
    if (kind == kind_none) return false;
    return current_params(owed_.at((port << 24) | qpn), params);
}

Bytes Responder::expected_response(unsigned port, uint32_t qpn) const {
    ResponseParams params;
    if (!response_params(port, qpn, params)) return Bytes();
    return build_response(params);
}

void Responder::clear_bit(unsigned port, uint32_t qpn) {
    int location = find_qp(qpn);
    if (location >= 0) owed_bits_[port][storage_index(unsigned(location))] = false;
}

void Responder::mark_sent(unsigned port, uint32_t qpn) {
    clear_bit(port, qpn);
    owed_.erase((port << 24) | qpn);
    step_++;
}

AckResult Responder::ack_read(unsigned port, uint32_t qpn, int64_t cycle) {
    step_++;
    advance(cycle);
    clear_bit(port, qpn);
    engine_reads(request_reads(qpn));
    Lookup found = lookup_and_repair(qpn, nullptr);
    engine_done();
    CnpRead cnp;
    if (found.location >= 0) cnp = read_cnp_for_ack(port, unsigned(found.location));
    if (found.location < 0 || found.ecc_error) {
        AckResult result;
        result.ecc_flag = found.flag;
        result.kind = kind_qp_gone;
        owed_.erase((port << 24) | qpn);
        return result;
    }
    AckResult result = answer(port, qpn);
    result.ecc_flag = found.flag;
    send_cnp(port, found.entry, cnp);
    result.cnp = cnp.cnp;
    return result;
}

bool Responder::owed_bit(unsigned port, unsigned location) const {
    return location_ok(location) && owed_bits_[port][storage_index(location)];
}

std::vector<unsigned> Responder::owed_bits(unsigned port) const {
    std::vector<unsigned> locations;
    for (unsigned index = 0; index < owed_bitmap_size; index++)
        if (owed_bits_[port][index]) locations.push_back(index < 4096 ? index : stash_location(index - 4096));
    return locations;
}

int Responder::next_owed_bit(unsigned port, int after) const {
    unsigned start = after < 0 ? 0 : storage_index(unsigned(after)) + 1;
    for (unsigned step = 0; step < owed_bitmap_size; step++) {
        unsigned index = (start + step) % owed_bitmap_size;
        if (owed_bits_[port][index]) return int(index < 4096 ? index : stash_location(index - 4096));
    }
    return -1;
}

// The engine reads the location like a management read, so an ECC error is
// repaired or counted there, and a damaged or empty location answers kind 5
AckResult Responder::serve(unsigned port, unsigned location, int64_t cycle) {
    AckResult result;
    step_++;
    advance(cycle);
    if (!location_ok(location)) {
        result.kind = kind_qp_gone;
        return result;
    }
    owed_bits_[port][storage_index(location)] = false;
    CnpRead cnp = read_cnp_for_ack(port, location);
    Word128 bits;
    result.ecc_flag = read_by_location(location, bits);
    if (result.ecc_flag >= 0) {
        result.kind = kind_qp_gone;
        return result;
    }
    ContextEntry entry = ContextEntry::unpack(bits);
    if (!entry.valid) {
        result.kind = kind_qp_gone;
        return result;
    }
    result = answer(port, entry.qpn);
    send_cnp(port, entry, cnp);
    result.cnp = cnp.cnp;
    return result;
}

AckResult Responder::answer(unsigned port, uint32_t qpn) {
    AckResult result;
    uint32_t key = (port << 24) | qpn;
    ResponseParams params;
    if (!response_params(port, qpn, params)) {
        owed_.erase(key);
        return result;
    }
    result.kind = params.kind;
    result.psn = params.psn;
    result.msn = params.msn;
    result.dqpn = params.remote_qpn;
    result.pkey = params.pkey;
    result.credit = params.credit;
    result.dst_mac = params.dst_mac;
    result.dst_ip = params.dst_ip;
    owed_.erase(key);
    return result;
}

ResponseMatch Responder::match_cnp(unsigned port, const Bytes &frame) {
    ResponseMatch match;
    auto &frames = cnp_frames_[port];
    for (auto it = frames.begin(); it != frames.end(); ++it) {
        if (build_cnp(*it) != frame) continue;
        match.matched = true;
        match.cnp = true;
        match.qpn = it->local_qpn;
        match.candidate = size_t(it - frames.begin());
        frames.erase(it);
        counters_[event_cnp_sent(port)]++;
        counters_[event_response_sent(port)]++;
        return match;
    }
    match.detail = "no ACK read owes this CNP: seen " + describe(parse_frame(frame));
    if (!frames.empty())
        match.detail += "; oldest expected " + describe(parse_frame(build_cnp(frames.front())));
    return match;
}

ResponseMatch Responder::match_response(unsigned port, const Bytes &frame) {
    ResponseMatch match;
    step_++;
    ParsedFrame parsed = parse_frame(frame);
    if (frame.size() == cnp_frame_bytes + 4 && parsed.opcode == op_cnp) return match_cnp(port, frame);
    if (frame.size() != 66 || !parsed.fcs_ok || !parsed.icrc_ok || !parsed.has_aeth) {
        match.detail = "not a well-formed response: " + describe(parsed);
        return match;
    }

    std::string nearest;
    for (auto &item : owed_) {
        OwedRecord &record = item.second;
        if (record.port != port || (record.qpn & 0x3FFF) != (parsed.udp_source & 0x3FFF))
            continue;
        for (size_t i = 0; i < record.candidates.size(); i++) {
            if (build_response(record.candidates[i].params) != frame) continue;

            ResponseParams matched = record.candidates[i].params;
            record.candidates.erase(record.candidates.begin(),
                                    record.candidates.begin() + long(i) + 1);
            match.matched = true;
            match.qpn = record.qpn;
            match.kind = matched.kind;
            match.candidate = i;

            // Later candidates that would give the same bytes stay matchable
            // but are no longer required, because a builder that read after
            // them has already sent this frame
            for (ResponseCandidate &candidate : record.candidates) {
                if (!same_frame(candidate.params, matched)) break;
                candidate.owing = false;
            }
            match.still_owed = owed(port, record.qpn) != kind_none;
            if (!match.still_owed) clear_bit(port, record.qpn);
            counters_[event_response_sent(port)]++;
            if (record.candidates.empty()) owed_.erase(item.first);
            return match;
        }
        if (!record.candidates.empty())
            nearest = describe(parse_frame(build_response(record.candidates.back().params)));
    }
    match.detail = "no owed response matches: seen " + describe(parsed);
    if (!nearest.empty()) match.detail += "; latest expected " + nearest;
    return match;
}

std::vector<OwedRecord> Responder::pending() const {
    std::vector<OwedRecord> records;
    for (const auto &item : owed_)
        if (owed(item.second.port, item.second.qpn) != kind_none) records.push_back(item.second);
    return records;
}

// Queues and links

unsigned Responder::link_count(unsigned link) const {
    unsigned total = 0;
    for (unsigned q = 32 * link; q < 32 * link + 32; q++) total += count_[q];
    return total;
}

unsigned Responder::room(unsigned queue) const {
    int by_queue = int(limit_[queue]) - int(count_[queue]);
    int by_link = int(link_unit_cap) - int(link_count(queue >> 5));
    int room = by_queue < by_link ? by_queue : by_link;
    return room > 0 ? unsigned(room) : 0;
}

UnitFrame Responder::send_unit(unsigned queue) {
    unsigned link = queue >> 5;
    ReplayEntry entry;
    entry.seq = next_seq_[link];
    entry.unit = queues_[queue].front();
    entry.frame = unit_frame(read_for_send(link, entry.seq, entry.unit).unit, entry.seq);
    queues_[queue].pop_front();
    replay_[link].push_back(entry);
    next_seq_[link] = seq_add(next_seq_[link], 1);
    step_++;
    return entry.frame;
}

UnitCheck Responder::check_unit_frame(unsigned link, const UnitFrame &frame) {
    UnitCheck check;
    step_++;
    char text[160];
    if (lane_test_[link]) {
        lane_test_violations_[link]++;
        std::snprintf(text, sizeof text, "link %u: unit frame during a lane test", link);
        check.detail = text;
        return check;
    }

    // The armed CRC fault inverts bit 0 of the next frame's CRC word
    UnitFrame received = frame;
    if (crc_fault_armed_[link]) {
        unsigned crc_word = unit_frame_size(received) - 1;
        received[crc_word] ^= 1;
        if (!decode_unit_frame(received).crc_ok) {
            std::snprintf(text, sizeof text, "link %u: the frame after the CRC fault was armed has no CRC fault",
                          link);
            check.detail = text;
            return check;
        }
        crc_fault_armed_[link] = false;
        check.crc_fault = true;
    }

    DecodedUnit decoded = decode_unit_frame(received);
    check.seq = decoded.seq;
    check.queue = decoded.unit.queue;
    check.poisoned = decoded.unit.poisoned;

    if (!decoded.crc_ok || !decoded.format_ok) {
        std::snprintf(text, sizeof text, "link %u seq %u: %s", link, decoded.seq,
                      decoded.crc_ok ? "bad header or tail" : "bad CRC");
        check.detail = text;
        return check;
    }

    if (decoded.seq == next_seq_[link]) {
        unsigned queue = decoded.unit.queue;
        bool head = (queue >> 5) == link && !queues_[queue].empty();
        if (!head || !same_unit(read_unit(queues_[queue].front()).unit, decoded.unit)) {
            std::snprintf(text, sizeof text,
                          "link %u seq %u queue %u: not the head unit of its queue as read (%zu queued)",
                          link, decoded.seq, queue, head ? queues_[queue].size() : size_t(0));
            check.detail = text;
            return check;
        }
        send_unit(queue);
        check.ok = true;
        if (check.crc_fault) fault_applied(decoded.seq);
        return check;
    }

    for (const ReplayEntry &entry : replay_[link]) {
        if (entry.seq != decoded.seq) continue;
        check.resend = true;
        check.ok = same_unit_frame(entry.frame, received);
        if (check.ok) read_for_send(link, entry.seq, entry.unit);
        if (check.ok && check.crc_fault) fault_applied(decoded.seq);
        if (!check.ok) {
            std::snprintf(text, sizeof text, "link %u seq %u: resend differs from first send",
                          link, decoded.seq);
            check.detail = text;
        }
        return check;
    }

    std::snprintf(text, sizeof text, "link %u seq %u: expected seq %u or a resend", link,
                  decoded.seq, next_seq_[link]);
    check.detail = text;
    return check;
}

unsigned Responder::link_acknowledge(unsigned link, unsigned next_expected) {
    unsigned taken = 0;
    step_++;
    if (lane_test_[link]) {
        lane_test_violations_[link]++;
        return 0;
    }
    while (!replay_[link].empty() && seq_before(replay_[link].front().seq, next_expected)) {
        acknowledged_[link].push_back(replay_[link].front().unit.queue);
        replay_[link].pop_front();
        taken++;
    }
    return taken;
}

bool Responder::link_release(unsigned link, unsigned queue) {
    if (acknowledged_[link].empty() || acknowledged_[link].front() != queue) return false;
    step_++;
    count_[queue]--;
    acknowledged_[link].pop_front();
    refresh();
    return true;
}

void Responder::link_release_all(unsigned link) {
    while (!acknowledged_[link].empty()) link_release(link, acknowledged_[link].front());
}

unsigned Responder::oldest_unacknowledged(unsigned link) const {
    return replay_[link].empty() ? next_seq_[link] : replay_[link].front().seq;
}

// With units outstanding the value must lie from the oldest unacknowledged
// seq to the next seq. With none, the FPGA numbers on from the value, which
// is how a link comes back after a core reset that cleared its replay list.
ResumeResult Responder::link_train_resume(unsigned link, unsigned value) {
    value &= seq_modulus - 1;
    if (replay_[link].empty()) {
        step_++;
        if (value == next_seq_[link]) return resume_taken;
        next_seq_[link] = value;
        return resume_rebased;
    }
    unsigned oldest = oldest_unacknowledged(link);
    bool in_range =
        value == oldest || (seq_before(oldest, value) && !seq_before(next_seq_[link], value));
    if (!in_range) {
        step_++;
        protocol_errors_[link]++;
        return resume_protocol_error;
    }
    link_acknowledge(link, value);
    return resume_taken;
}

}  // namespace refmodel
