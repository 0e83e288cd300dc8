// Backend link unit frames and control words
#ifndef REF_LINK_H
#define REF_LINK_H

#include <array>
#include <cstdint>
#include <vector>

namespace refmodel {

enum UnitKind {
    unit_capsule = 0,
    unit_refused = 1,
    unit_reth = 2,
    unit_write_data = 3,
};

// Bits inverted in one stored 72-bit pool word. Word w holds bytes 8w to
// 8w + 7 of the unit, and data bit 63 is the MSB of byte 8w.
struct PoolFault {
    unsigned word = 0;
    uint64_t data_bits = 0;
    unsigned check_bits = 0;
};

// One 64-byte pool unit as the link carries it, everything but seq
struct Unit {
    unsigned queue = 0;
    unsigned kind = unit_capsule;
    bool first = false;
    bool last = false;
    bool msg_end = false;
    // Word 1 bit 7: the pool's read of the unit found an uncorrectable word
    bool poisoned = false;
    uint32_t qpn = 0;
    unsigned length = 0;
    std::array<uint8_t, 64> data{};
    // Errors in the unit's stored words, not part of the frame
    std::vector<PoolFault> pool_faults;
};

bool same_unit(const Unit &a, const Unit &b);

// The link's read of a stored unit. The pool reads the 16-byte words that
// the length covers, corrects one bit in a 72-bit word and passes two as
// they are. Events 103 and 104 count once for each 16-byte read with a
// corrected or an uncorrectable word, and the flag names the first failing
// 72-bit word of the first failing read.
struct UnitRead {
    Unit unit;
    unsigned corrected_reads = 0;
    unsigned failed_reads = 0;
    int flag_word = -1;
};

UnitRead read_unit(const Unit &stored);

// A frame carries only the payload words its length needs, so it is 4 to 19
// words long. The array always has room for a full unit, and the words past
// the frame's own size are zero when built here and ignored when checked.
const int unit_frame_words = 19;
using UnitFrame = std::array<uint32_t, unit_frame_words>;

// Words on the wire: two header words, ceil(length / 4) payload words, CRC.
// A length outside 1..64 is a format error, and such a frame is then taken as
// 4 or 19 words long.
unsigned unit_frame_size(unsigned length);
unsigned unit_frame_size(const UnitFrame &frame);

UnitFrame unit_frame(const Unit &unit, unsigned seq);
// CRC-32 over the header and the payload words actually sent
uint32_t unit_frame_crc(const UnitFrame &frame);
// Equal on the words that are sent, whatever follows them in the array
bool same_unit_frame(const UnitFrame &a, const UnitFrame &b);

struct DecodedUnit {
    bool crc_ok = false;
    // 0xD5 sync, length 1..64 and zero bytes past it
    bool format_ok = false;
    unsigned seq = 0;
    unsigned words = 0;
    Unit unit;
};

DecodedUnit decode_unit_frame(const UnitFrame &frame);

enum ControlType {
    control_ack = 1,
    control_credit = 2,
    control_nak = 3,
    control_train_base = 4,
    control_train_resume = 5,
};

const uint32_t idle_word = 0x00000000;
const uint32_t training_word = 0x11111111;

// The controller sends its current ACK and CREDIT again at least this often
// while the link is up, so a lost CREDIT never stalls an idle link
const unsigned control_repeat_words = 256;

uint32_t control_word(unsigned type, unsigned value);
// False on a wrong sync byte or CRC-8
bool decode_control_word(uint32_t word, unsigned &type, unsigned &value);

// Link sequence numbers run modulo 4,096 and compare within a 2,048 window
const unsigned seq_modulus = 4096;
bool seq_before(unsigned a, unsigned b);
unsigned seq_add(unsigned seq, unsigned count);

// The four bits lane k sends for one word, bit t first in time
unsigned lane_nibble(uint32_t word, int lane);

}  // namespace refmodel

#endif
