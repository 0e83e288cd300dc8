// Injected and planted faults, and the link rules of release 1.2
#include <cstdio>

#include "ref_responder.h"

namespace refmodel {

namespace {

// Read of a word issued this many cycles or fewer after the write that put
// a fault there finds the RAM stale and takes the entry from the history
const int64_t history_reach = 9;

bool stash_or_beyond(uint32_t location) { return location >= 4096; }

}  // namespace

uint32_t InjectStatus::control() const {
    return (target & 3) | (double_bit ? 4u : 0u) | ((state & 3) << 4) | (refused ? 0x40u : 0u);
}

// Arming

bool Responder::inject_arm(unsigned target, uint32_t target_value, bool double_bit) {
    step_++;
    target &= 3;
    bool by_location = target == inject_context || target == inject_cnp;
    bool refused = (by_location && stash_or_beyond(target_value & 0x1FFF)) ||
                   (double_bit && (target == inject_cnp || target == inject_link_crc));
    if (refused) {
        inject_.refused = true;
        return false;
    }

    // A new arm replaces one that waits, and starts anew after one applied
    InjectStatus armed;
    armed.target = target;
    armed.double_bit = double_bit;
    armed.state = inject_armed;
    armed.armed_value = target == inject_pool ? target_value & 0xFFFFFF
                        : target == inject_link_crc ? target_value & 1
                                                    : target_value & 0x1FFF;
    inject_ = armed;
    context_watch_.watching = false;
    cnp_watching_ = false;
    crc_fault_armed_[0] = target == inject_link_crc && armed.armed_value == 0;
    crc_fault_armed_[1] = target == inject_link_crc && armed.armed_value == 1;
    return true;
}

void Responder::inject_disarm() {
    step_++;
    if (inject_.state != inject_armed) return;
    inject_.state = inject_idle;
    crc_fault_armed_[0] = crc_fault_armed_[1] = false;
}

void Responder::inject_core_reset() { inject_disarm(); }

void Responder::keep_through_core_reset(const Responder &before) {
    step_++;
    inject_ = before.inject_;
    pool_flag_ = before.pool_flag_;
    if (inject_.state == inject_armed) inject_.state = inject_idle;
}

// Context RAM words

// The fault lands in the RAM only: data bit 0, and bit 1 for two bits, of
// the low 72-bit word
void Responder::write_ram(unsigned location, const RamWord &word) {
    RamWord &stored = ram_[storage_index(location)];
    stored = word;
    ContextWatch &watch = context_watch_;
    if (watch.watching && watch.location == location) {
        watch.watching = false;
        watch.written = true;
        inject_.state = inject_overwritten;
    }
    if (inject_.state != inject_armed || inject_.target != inject_context ||
        inject_.armed_value != location)
        return;
    stored.data[0] ^= inject_.double_bit ? 3 : 1;
    inject_.state = inject_applied;
    inject_.location = location;
    watch = ContextWatch();
    watch.watching = true;
    watch.location = location;
    watch.applied_cycle = cycle_;
    watch.clean = word;
}

// An operation reads the words of the buckets it names in its cycle 0, and
// the RAM takes a result's write at the end of its cycle 9. Two operations
// given with the same cycle are taken as one after the other, since only a
// testbench that passes no cycles does that.
void Responder::engine_reads(const std::vector<unsigned> &locations) {
    ContextWatch &watch = context_watch_;
    watch.hidden = false;
    watch.written = false;
    if (!watch.watching) return;
    bool named = false;
    for (unsigned location : locations) named |= location == watch.location;
    if (!named) return;
    int64_t after = cycle_ - watch.applied_cycle;
    if (after > 0 && after <= history_reach) {
        std::swap(ram_[storage_index(watch.location)], watch.clean);
        watch.hidden = true;
        return;
    }
    watch.watching = false;
}

void Responder::engine_done() {
    ContextWatch &watch = context_watch_;
    if (watch.hidden && !watch.written) std::swap(ram_[storage_index(watch.location)], watch.clean);
    watch.hidden = false;
    watch.written = false;
}

// CNP words

void Responder::write_cnp(unsigned location, uint16_t bits) {
    cnp_[storage_index(location)] = bits;
    if (cnp_watching_ && inject_.location == location) {
        cnp_watching_ = false;
        inject_.state = inject_overwritten;
    }
    if (inject_.state != inject_armed || inject_.target != inject_cnp ||
        inject_.armed_value != location)
        return;
    cnp_[storage_index(location)] ^= 1;
    inject_.state = inject_applied;
    inject_.location = location;
    cnp_watching_ = true;
}

// Pool words

void Responder::plant_pool_fault(unsigned port, unsigned unit_index, const PoolFault &fault) {
    step_++;
    planted_.push_back({port & 7, {unit_index, fault}});
}

bool Responder::plant_queued_pool_fault(unsigned queue, unsigned position, const PoolFault &fault) {
    step_++;
    if (queue >= queue_count_total || position >= queues_[queue].size()) return false;
    queues_[queue][position].pool_faults.push_back(fault);
    return true;
}

// A frame that writes pool words takes the faults planted for its port,
// and the armed QP's next such frame takes the injected one in its first
// word, whatever its verdict. A frame whose units are freed takes its faults
// with it, and the next frame to use a unit writes over them.
void Responder::pool_faults_for_frame(unsigned port, const Descriptor &desc, Outcome &outcome) {
    frame_faults_.clear();
    if (desc.unit_count == 0 || desc.no_unit || desc.status == status_malformed) return;
    for (auto it = planted_.begin(); it != planted_.end();) {
        if (it->first != port) {
            ++it;
            continue;
        }
        frame_faults_.push_back(it->second);
        it = planted_.erase(it);
    }
    if (inject_.state == inject_armed && inject_.target == inject_pool && desc.qpn == inject_.armed_value) {
        inject_.state = inject_applied;
        inject_.location = 0;
        PoolFault fault;
        fault.data_bits = inject_.double_bit ? 3 : 1;
        frame_faults_.push_back({0, fault});
    }
    outcome.pool_fault = !frame_faults_.empty();
}

void Responder::take_pool_faults(std::vector<Unit> &units) {
    for (const auto &item : frame_faults_)
        if (item.first < units.size()) units[item.first].pool_faults.push_back(item.second);
    frame_faults_.clear();
}

UnitRead Responder::read_for_send(unsigned link, unsigned seq, const Unit &stored) {
    UnitRead read = read_unit(stored);
    counters_[event_pool_corrected] += read.corrected_reads;
    counters_[event_pool_uncorrectable] += read.failed_reads;
    if (read.unit.poisoned) counters_[event_poisoned_sent(link)]++;
    if (read.flag_word >= 0 && !pool_flag_.valid) {
        pool_flag_.valid = true;
        pool_flag_.word = unsigned(read.flag_word);
        pool_flag_.link = link;
        pool_flag_.seq = seq;
    }
    return read;
}

void Responder::fault_applied(unsigned seq) {
    inject_.state = inject_applied;
    inject_.location = seq & 0xFFF;
}

// Link state

void Responder::link_up(unsigned link, int64_t cycle) {
    step_++;
    link_up_[link] = true;
    last_control_[link] = cycle;
}

void Responder::link_control_word(unsigned link, int64_t cycle) {
    if (link_up_[link]) last_control_[link] = cycle;
}

int64_t Responder::link_loss_due(unsigned link) const {
    if (!link_up_[link] || lane_test_[link]) return -1;
    return last_control_[link] + control_loss_cycles;
}

void Responder::link_lost(unsigned link, LossCause cause) {
    step_++;
    link_up_[link] = false;
    counters_[event_link_lost(link)]++;
    if (cause == loss_control_words) counters_[event_lost_for_control(link)]++;
}

void Responder::lane_test_start(unsigned link) {
    step_++;
    link_up_[link] = false;
    lane_test_[link] = true;
}

void Responder::lane_test_end(unsigned link) {
    step_++;
    lane_test_[link] = false;
}

}  // namespace refmodel
