// Responder model: tables, verdicts, owed responses, queues and links
#ifndef REF_RESPONDER_H
#define REF_RESPONDER_H

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "ref_cnp.h"
#include "ref_frame.h"
#include "ref_link.h"

namespace refmodel {

struct Word128 {
    uint64_t low = 0;
    uint64_t high = 0;
};

// Context entry fields, packed as the 128 data bits of a RAM entry
struct ContextEntry {
    bool valid = false;
    uint32_t qpn = 0;
    uint32_t remote_qpn = 0;
    uint32_t expected_psn = 0;
    uint32_t msn = 0;
    unsigned pkey_index = 0;
    unsigned host = 0;
    unsigned queue = 0;
    unsigned msg_state = 0;
    bool nak_sent = false;
    bool nak_code = false;
    bool reserved = false;
    unsigned ecn = 0;

    Word128 pack() const;
    static ContextEntry unpack(const Word128 &bits);
};

// Stored RAM word {check1, data[127:64], check0, data[63:0]}
struct RamWord {
    uint64_t data[2] = {0, 0};
    uint8_t check[2] = {0, 0};
};

RamWord encode_entry(const Word128 &bits);

// Locations are {stash, half, bucket[8:0], way[1:0]}
const unsigned context_buckets = 512;
const unsigned context_ways = 4;
const unsigned stash_slots = 16;
const unsigned stash_flag = 1u << 12;
// Bits of a builder's owed bitmap, one per location, served in this order
const unsigned owed_bitmap_size = 4096 + stash_slots;

unsigned bucket_location(unsigned half, unsigned bucket, unsigned way);
unsigned stash_location(unsigned slot);
bool location_ok(unsigned location);
unsigned hash0(uint32_t qpn);
unsigned hash1(uint32_t qpn);

// Statistics events, 145 to 159 reserved
const unsigned statistics_count = 160;
inline unsigned event_ce_marked(unsigned port) { return 128 + port; }
inline unsigned event_cnp_sent(unsigned port) { return 136 + port; }
inline unsigned event_response_sent(unsigned port) { return 12 * port + 11; }
const unsigned event_cnp_parity = 144;
const unsigned event_pool_corrected = 103;
const unsigned event_pool_uncorrectable = 104;
const unsigned event_pool_empty = 105;
inline unsigned event_link_lost(unsigned link) { return 112 + 8 * link; }
inline unsigned event_poisoned_sent(unsigned link) { return 122 + link; }
inline unsigned event_lost_for_control(unsigned link) { return 124 + link; }

// Error injection registers
enum InjectTarget {
    inject_context = 0,
    inject_pool = 1,
    inject_cnp = 2,
    inject_link_crc = 3,
};

enum InjectState {
    inject_idle = 0,
    inject_armed = 1,
    inject_applied = 2,
    inject_overwritten = 3,
};

struct InjectStatus {
    unsigned target = inject_context;
    bool double_bit = false;
    unsigned state = inject_idle;
    bool refused = false;
    // INJECT_TARGET as armed
    uint32_t armed_value = 0;
    // INJECT_LOCATION as latched. A pool fault latches word 0 here, and the
    // testbench adds the unit (bits 9:0), which the model does not number.
    uint32_t location = 0;
    // INJECT_CONTROL as read
    uint32_t control() const;
};

// POOL_ECC_FLAG as the model sees it: the word, and the link and seq of the
// frame whose read set it, from which the testbench knows the unit
struct PoolFlag {
    bool valid = false;
    unsigned word = 0;
    unsigned link = 0;
    unsigned seq = 0;
};

// Link loss causes that the model counts
enum LossCause {
    loss_other = 0,
    loss_control_words = 1,
};

// While up, a link that takes no control word with a good CRC for this many
// core_clk cycles (1,024 word times) is declared lost
const int64_t control_loss_cycles = 640;

const unsigned queue_count_total = 64;
const unsigned link_unit_cap = 444;
const unsigned max_capsule_bytes = 320;

// Management operations, as on mop_*
enum MgmtTable {
    table_context = 0,
    table_namespace = 1,
    table_access = 2,
    table_host = 3,
    table_pkey = 4,
};

enum MgmtCode {
    code_read = 0,
    code_write = 1,
    code_masked_write = 2,
    code_invalidate = 3,
    code_move = 4,
};

enum MgmtStatus {
    status_done = 0,
    status_corrected = 1,
    status_uncorrectable = 2,
    status_refused = 3,
};

struct MgmtOp {
    unsigned table = table_context;
    unsigned code = code_read;
    unsigned index = 0;
    unsigned index2 = 0;
    Word128 data;
    Word128 mask;
};

struct MgmtResult {
    unsigned status = status_done;
    Word128 rdata;
    // Location raised on the ECC flag, -1 for none
    int ecc_flag = -1;
};

enum Verdict {
    verdict_accept,
    verdict_accept_refused,
    verdict_duplicate,
    verdict_out_of_sequence,
    verdict_rnr,
    verdict_invalid,
    verdict_drop,
    verdict_ignored,
};

enum DropReason {
    reason_none,
    reason_fcs,
    reason_icrc,
    reason_cut_off,
    reason_malformed,
    reason_unknown_qp,
    reason_pkey,
    reason_ecc,
};

const char *verdict_name(int verdict);
const char *reason_name(int reason);

// Result of one received frame or descriptor
struct Outcome {
    bool has_descriptor = false;
    Descriptor desc;
    int verdict = verdict_ignored;
    int reason = reason_none;
    int location = -1;
    // Kind owed on the port after this verdict (kind_none when the verdict is
    // silent) and whether the QPN is pushed to the port's response builder
    int owed = kind_none;
    bool push = false;
    // Location whose owed bit the verdict sets in the port's response
    // builder, -1 when the verdict owes nothing
    int owed_location = -1;
    unsigned queue = 0;
    unsigned units_linked = 0;
    // Location raised on the ECC flag, -1 for none
    int ecc_flag = -1;
    // The request was due a CNP and claimed it for its port, which sets the
    // owed bit of its location whether or not a response is owed too
    bool cnp = false;
    // The location's CNP word had bad parity and was written back
    bool cnp_parity_error = false;
    // The frame's first pool word took the armed pool fault, or a planted
    // fault went into one of its units
    bool pool_fault = false;
    std::vector<unsigned> events;
    uint64_t step = 0;
};

// Result of an ACK read, as on ackres_*
struct AckResult {
    int kind = kind_none;
    uint32_t psn = 0;
    uint32_t msn = 0;
    uint32_t dqpn = 0;
    uint16_t pkey = 0;
    uint8_t credit = 0;
    uint64_t dst_mac = 0;
    uint32_t dst_ip = 0;
    // ackres_cnp: the builder sends a CNP ahead of the frame of kind
    bool cnp = false;
    // Not on ackres_*: location raised on the ECC flag, -1 for none
    int ecc_flag = -1;
};

// What an ACK read did with the CNP word of its location
struct CnpRead {
    // Pending for the reading port with good parity, now cleared and stamped
    bool cleared = false;
    bool parity_error = false;
    // ackres_cnp, with the frame's fields as of the read
    bool cnp = false;
    CnpParams params;
    // The entry's word had an uncorrectable error, -1 for none
    int ecc_flag = -1;
};

// A CNP still to go: a pending word, or a read whose frame has not been seen
struct CnpOutstanding {
    unsigned location = 0;
    unsigned port = 0;
    uint32_t qpn = 0;
    bool read = false;
};

// Stamps of the post-reset sweep
enum SweepStamp {
    // Table word a gets the tick of sweep cycle a, stash slot s that of its
    // last write in cycle 4,080 + s
    sweep_stamp_write_tick,
    // Every word gets tick 0, the tick at the release
    sweep_stamp_release,
};

// Responses a port may still send for one QP. Every verdict that owes a
// response, and every later change of what the frame would contain, adds a
// candidate. A response seen on the wire must equal one of them.
struct ResponseCandidate {
    ResponseParams params;
    bool owing = false;  // added by a verdict, not only by a state change
    uint64_t step = 0;
};

struct OwedRecord {
    unsigned port = 0;
    uint32_t qpn = 0;
    // Either NAK kind stands for "NAK owed". The frame carries the kind of
    // the entry's NAK code when it is read.
    int kind = kind_none;
    bool gone = false;
    // A duplicate met an owed NAK, so an ACK may also come
    bool alternate_ack = false;
    std::vector<ResponseCandidate> candidates;
};

struct ResponseMatch {
    bool matched = false;
    uint32_t qpn = 0;
    int kind = kind_none;
    size_t candidate = 0;
    bool still_owed = false;
    // A CNP frame, matched to an earlier ACK read that owed it
    bool cnp = false;
    std::string detail;
};

// What a TRAIN_RESUME value does on a link
enum ResumeResult {
    resume_taken,           // oldest unacknowledged <= value <= next, units below it freed
    resume_rebased,         // nothing outstanding, the value becomes the next seq
    resume_protocol_error,  // outside that range, counted, the link keeps training
};

const char *resume_name(int result);

struct UnitCheck {
    bool ok = false;
    bool resend = false;
    unsigned queue = 0;
    unsigned seq = 0;
    // The frame carries the armed link CRC fault (CRC bit 0 inverted), so
    // the controller must NAK it and the link resend it
    bool crc_fault = false;
    bool poisoned = false;
    std::string detail;
};

class Responder {
  public:
    Responder();

    // Registers outside the tables
    void set_port(unsigned port, uint64_t mac, uint32_t ip);
    void set_queue_limit(unsigned queue, unsigned limit);
    void set_rnr_timer(unsigned timer);
    // ECN_CONTROL, ECN_INTERVAL and ECN_DSCP as the engine's inputs hold
    // them from core_clk cycle `from` on. Every operation takes the values
    // of its own cycle 7, two cycles before the cycle it is given with, so a
    // change is seen by the operations whose cycle 7 is `from` or later.
    // Without `from` the change applies from the next operation given. The
    // interval is stored as at most 124, which is returned.
    void set_ecn_enable(bool enable, int64_t from = -1);
    unsigned set_ecn_interval(unsigned interval, int64_t from = -1);
    void set_ecn_dscp(unsigned dscp, int64_t from = -1);
    unsigned set_ecn(const EcnSettings &settings, int64_t from = -1);
    // Values in force for the last operation given
    bool ecn_enable() const { return ecn_.enable; }
    unsigned ecn_interval() const { return ecn_.interval; }
    unsigned ecn_dscp() const { return ecn_.dscp; }
    const EcnSettings &ecn_settings() const { return ecn_; }
    // Changes given with a cycle that no operation has reached yet
    size_t ecn_changes_waiting() const { return ecn_changes_.size(); }

    // Time of the operations below: the core_clk cycle, counted from the
    // core reset release (see tick_of_cycle), in which the operation checks
    // or writes its CNP word. -1 keeps the last cycle given (0 at first).
    int64_t cycle() const { return cycle_; }
    unsigned tick() const { return tick_of_cycle(cycle_); }

    // Table edits, each applied atomically as one operation
    MgmtResult management(const MgmtOp &op, int64_t cycle = -1);
    MgmtResult write_context(unsigned location, const ContextEntry &entry, int64_t cycle = -1);
    // First free way of bucket h0, then h1, then the stash, -1 when all full
    int insert_qp(const ContextEntry &entry, int64_t cycle = -1);
    void write_namespace(uint32_t nsid, bool valid, unsigned link);
    void set_access(uint32_t nsid, unsigned host, bool allowed);
    // broadcast lets the host use NSID 0xFFFFFFFF (bit 80 of the entry)
    void write_host(unsigned host, uint64_t mac, uint32_t ip, bool broadcast = false);
    void write_pkey(unsigned index, uint16_t pkey);

    // Table inspection and fault injection (bit 0..143 of the RAM word)
    ContextEntry entry_at(unsigned location) const;
    int find_qp(uint32_t qpn) const;
    RamWord ram_word(unsigned location) const;
    void flip_ram_bit(unsigned location, unsigned bit);
    // CNP word of a location, and the back door that may leave bad parity
    uint16_t cnp_word(unsigned location) const;
    void set_cnp_word(unsigned location, uint16_t bits);
    void flip_cnp_bit(unsigned location, unsigned bit);
    // The core reset sweep: every word not pending, port 0, stamped. A
    // testbench that rebuilds the model for a core reset calls it last.
    void sweep_cnp_words(SweepStamp stamp = sweep_stamp_write_tick);

    // Traffic. receive() runs the port's parser on a frame (destination MAC to
    // FCS), decide() takes a descriptor straight to the engine. no_unit stands
    // for desc_no_unit, which depends on pool timing the model does not see.
    Outcome receive(unsigned port, const Bytes &frame, bool no_unit = false, int64_t cycle = -1);
    Outcome decide(unsigned port, const Descriptor &desc, int64_t cycle = -1);

    // Responses at the present state
    int owed(unsigned port, uint32_t qpn) const;
    bool response_params(unsigned port, uint32_t qpn, ResponseParams &params) const;
    Bytes expected_response(unsigned port, uint32_t qpn) const;
    void mark_sent(unsigned port, uint32_t qpn);
    // The engine's ACK read: present fields, then the owed state is cleared
    AckResult ack_read(unsigned port, uint32_t qpn, int64_t cycle = -1);
    // Owed bitmap of a port's builder. serve() is the ACK read by location:
    // it clears the bit and the owed state and answers as on ackres_*, with
    // kind_qp_gone for a location that holds no valid entry.
    bool owed_bit(unsigned port, unsigned location) const;
    std::vector<unsigned> owed_bits(unsigned port) const;
    // The location a builder that served `after` last serves next, -1 for
    // none. Pass -1 for a builder that has served nothing yet.
    int next_owed_bit(unsigned port, int after) const;
    AckResult serve(unsigned port, unsigned location, int64_t cycle = -1);
    // The CNP word part of an ACK read of a location, with the repair or
    // count of an ECC error in the entry's word, for a testbench that
    // matches the ACK frames to the candidates instead of calling serve().
    // A CNP owed by the read is expected on the port.
    CnpRead ack_read_cnp(unsigned port, unsigned location, int64_t cycle = -1);
    // CNP frames read and not yet seen, in read order
    const std::deque<CnpParams> &cnp_frames(unsigned port) const { return cnp_frames_[port]; }
    // Pending words and CNP frames not yet seen. Nothing is left once every
    // builder has served its owed bitmap and its frames have gone.
    std::vector<CnpOutstanding> cnp_outstanding() const;
    // Check a response frame seen on a port against the candidates of every
    // QP owed there. A match retires that candidate and all older ones. A CNP
    // frame is matched to the oldest read that owes the same frame. Every
    // match counts as a response sent, a CNP also as a CNP sent.
    ResponseMatch match_response(unsigned port, const Bytes &frame);
    // Records that still need a response (a verdict owes one), QP not gone
    std::vector<OwedRecord> pending() const;
    const std::map<uint32_t, OwedRecord> &owed_records() const { return owed_; }

    // Queues and links. A queue's count holds its units until the link
    // acknowledges them.
    unsigned room(unsigned queue) const;
    unsigned queue_count(unsigned queue) const { return count_[queue]; }
    unsigned link_count(unsigned link) const;
    // Units linked to queues and not yet released, which the pool holds
    // beside the frames in arrival (UnitPool::held)
    unsigned units_linked() const { return link_count(0) + link_count(1); }
    const std::deque<Unit> &queue_units(unsigned queue) const { return queues_[queue]; }
    unsigned next_seq(unsigned link) const { return next_seq_[link]; }
    // Take the head unit of a queue as the link sends it next
    UnitFrame send_unit(unsigned queue);
    // Check a unit frame seen on a link: a first send must carry the link's
    // next seq and the head unit of its queue, a resend must equal the copy
    // kept for its seq
    UnitCheck check_unit_frame(unsigned link, const UnitFrame &frame);
    // Cumulative ACK from the controller: every sent unit before
    // next_expected leaves the replay list, returns how many. A NAK frees
    // nothing and has no call. The units still count against their queue
    // and link until the link releases them, one at a time in seq order.
    unsigned link_acknowledge(unsigned link, unsigned next_expected);
    // The link's next release, which must be of this queue. False, and
    // nothing freed, when no acknowledged unit waits or its queue differs.
    bool link_release(unsigned link, unsigned queue);
    // Every acknowledged unit released at once, where release timing is
    // not modelled
    void link_release_all(unsigned link);
    size_t release_waiting(unsigned link) const { return acknowledged_[link].size(); }
    // TRAIN_RESUME at the end of training, checked against the replay list
    ResumeResult link_train_resume(unsigned link, unsigned value);
    unsigned oldest_unacknowledged(unsigned link) const;
    unsigned protocol_errors(unsigned link) const { return protocol_errors_[link]; }
    size_t replay_size(unsigned link) const { return replay_[link].size(); }

    // Link state that decides the loss rule and the lane test, with cycles
    // counted as for the other calls. link_up() starts the rule when the
    // link has trained, link_control_word() restarts it at each control
    // word with a good CRC that link_core takes, and link_loss_due() gives
    // the cycle by which the link must be declared lost (-1 while it is not
    // up or is in a lane test).
    void link_up(unsigned link, int64_t cycle);
    void link_control_word(unsigned link, int64_t cycle);
    int64_t link_loss_due(unsigned link) const;
    bool link_is_up(unsigned link) const { return link_up_[link]; }
    // The link declared lost: event 112 + 8l, and 124 + l for want of
    // control words. Units stay in the replay list until TRAIN_RESUME.
    void link_lost(unsigned link, LossCause cause);
    // A lane test holds the link as a loss does but counts no loss. No unit
    // frame and no ACK may pass while it runs, and the link then trains
    // with TRAIN_RESUME as after a loss. An abandoned test ends the same way.
    void lane_test_start(unsigned link);
    void lane_test_end(unsigned link);
    bool in_lane_test(unsigned link) const { return lane_test_[link]; }
    // Frames and ACKs that arrived during a lane test
    unsigned lane_test_violations(unsigned link) const { return lane_test_violations_[link]; }

    // Error injection through INJECT_CONTROL and INJECT_TARGET. An arm
    // applies to the operations given to the model after it. False when the
    // register refuses it (stash slot or a location above 4,111 for the
    // context and CNP targets, DOUBLE on the CNP or link target), which sets
    // REFUSED and changes nothing else.
    bool inject_arm(unsigned target, uint32_t target_value, bool double_bit);
    // ARM written 0: an armed fault not yet applied goes back to idle
    void inject_disarm();
    // A core reset disarms an armed fault and keeps an applied one
    void inject_core_reset();
    const InjectStatus &inject_status() const { return inject_; }
    // For a model rebuilt at a core reset: the injection state and the pool
    // flag of the model before it, an armed fault disarmed. A fault already
    // in a RAM word is not carried over.
    void keep_through_core_reset(const Responder &before);

    // Pool words damaged by a testbench. plant_pool_fault() puts the fault
    // into unit `unit_index` of the next frame from the port that writes
    // pool words, which takes it away if it is dropped, and
    // plant_queued_pool_fault() into a unit already queued, `position`
    // units behind the head of its queue.
    void plant_pool_fault(unsigned port, unsigned unit_index, const PoolFault &fault);
    bool plant_queued_pool_fault(unsigned queue, unsigned position, const PoolFault &fault);
    const PoolFlag &pool_flag() const { return pool_flag_; }
    void clear_pool_flag() { pool_flag_ = PoolFlag(); }

    uint32_t counter(unsigned index) const { return counters_[index]; }
    uint64_t step() const { return step_; }

  private:
    struct ReplayEntry {
        unsigned seq;
        Unit unit;
        UnitFrame frame;
    };

    // The selected candidate can only be damaged in its high word, because a
    // candidate whose low word is uncorrectable never matches
    struct Lookup {
        int location = -1;
        bool ecc_error = false;
        bool corrected = false;
        int flag = -1;
        ContextEntry entry;
    };

    static unsigned storage_index(unsigned location);
    bool decode_at(unsigned location, Word128 &bits, bool &corrected, bool &uncorrectable) const;
    void store(unsigned location, const ContextEntry &entry);
    Lookup lookup(uint32_t qpn) const;
    Lookup lookup_and_repair(uint32_t qpn, Outcome *outcome);
    int presented_kind(const OwedRecord &record) const;
    bool namespace_ok(const Descriptor &desc, const ContextEntry &entry) const;
    bool opcode_ok(const Descriptor &desc, const ContextEntry &entry) const;
    std::vector<Unit> make_units(const Descriptor &desc, const ParsedFrame *parsed,
                                 unsigned queue, bool refused) const;
    void decide_into(unsigned port, const Descriptor &desc, const ParsedFrame *parsed,
                     Outcome &outcome);
    void owe(unsigned port, unsigned location, uint32_t qpn, int kind, bool duplicate,
             Outcome &outcome);
    AckResult answer(unsigned port, uint32_t qpn);
    void advance(int64_t cycle);
    CnpWord read_cnp(unsigned location, Outcome *outcome, bool &bad);
    uint16_t cleared_cnp() const;
    void claim_cnp(unsigned port, unsigned location, const CnpWord &word, Outcome &outcome);
    CnpRead read_cnp_for_ack(unsigned port, unsigned location);
    void send_cnp(unsigned port, const ContextEntry &entry, CnpRead &read);
    ResponseMatch match_cnp(unsigned port, const Bytes &frame);
    bool decide_context(unsigned port, const Descriptor &desc, const ParsedFrame *parsed,
                        const Lookup &found, Outcome &outcome);
    void clear_bit(unsigned port, uint32_t qpn);
    bool current_params(const OwedRecord &record, ResponseParams &params) const;
    void refresh();
    void event(Outcome *outcome, unsigned index);

    std::vector<RamWord> ram_;
    uint64_t port_mac_[8];
    uint32_t port_ip_[8];
    unsigned rnr_timer_ = 0;
    unsigned limit_[queue_count_total];
    unsigned count_[queue_count_total];
    std::deque<Unit> queues_[queue_count_total];

    uint8_t namespace_[1024];
    std::vector<Word128> access_;
    uint64_t host_mac_[256];
    uint32_t host_ip_[256];
    bool host_broadcast_[256];
    uint16_t pkey_[16];

    std::map<uint32_t, OwedRecord> owed_;
    std::vector<bool> owed_bits_[8];
    std::deque<ReplayEntry> replay_[2];
    std::deque<unsigned> acknowledged_[2];
    unsigned next_seq_[2] = {0, 0};
    unsigned protocol_errors_[2] = {0, 0};
    uint32_t counters_[statistics_count];
    uint64_t step_ = 0;

    void manage_context(const MgmtOp &op, MgmtResult &result);
    int read_by_location(unsigned location, Word128 &bits);
    // Context and CNP word writes and reads that injection watches
    void write_ram(unsigned location, const RamWord &word);
    void write_cnp(unsigned location, uint16_t bits);
    void engine_reads(const std::vector<unsigned> &locations);
    void engine_done();
    void pool_faults_for_frame(unsigned port, const Descriptor &desc, Outcome &outcome);
    void take_pool_faults(std::vector<Unit> &units);
    UnitRead read_for_send(unsigned link, unsigned seq, const Unit &stored);
    void fault_applied(unsigned seq);

    struct ContextWatch {
        bool watching = false;
        unsigned location = 0;
        int64_t applied_cycle = 0;
        RamWord clean;
        // The running operation read the word before the fault's write
        // reached the RAM, so it sees the clean word
        bool hidden = false;
        bool written = false;
    } context_watch_;
    bool cnp_watching_ = false;
    InjectStatus inject_;
    std::deque<std::pair<unsigned, std::pair<unsigned, PoolFault>>> planted_;
    std::vector<std::pair<unsigned, PoolFault>> frame_faults_;
    PoolFlag pool_flag_;
    bool crc_fault_armed_[2] = {false, false};

    bool link_up_[2] = {false, false};
    bool lane_test_[2] = {false, false};
    int64_t last_control_[2] = {0, 0};
    unsigned lane_test_violations_[2] = {0, 0};

    std::vector<uint16_t> cnp_;
    std::deque<CnpParams> cnp_frames_[8];
    struct EcnChange {
        int64_t from;
        int field;
        unsigned value;
    };
    void apply_ecn_change(int field, unsigned value);
    void schedule_ecn_change(int field, unsigned value, int64_t from);

    EcnSettings ecn_;
    std::deque<EcnChange> ecn_changes_;
    int64_t cycle_ = 0;
};

}  // namespace refmodel

#endif
