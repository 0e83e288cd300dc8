#include "ref_link.h"

#include "ref_crc.h"

namespace refmodel {

bool same_unit(const Unit &a, const Unit &b) {
    return a.queue == b.queue && a.kind == b.kind && a.first == b.first && a.last == b.last &&
           a.msg_end == b.msg_end && a.poisoned == b.poisoned && a.qpn == b.qpn &&
           a.length == b.length && a.data == b.data;
}

UnitRead read_unit(const Unit &stored) {
    UnitRead read;
    read.unit = stored;
    read.unit.pool_faults.clear();
    unsigned length = stored.length < 1 ? 1 : stored.length > 64 ? 64 : stored.length;
    unsigned reads = (length + 15) / 16;
    for (unsigned r = 0; r < reads; r++) {
        bool corrected = false;
        int failed = -1;
        for (unsigned half = 0; half < 2; half++) {
            unsigned word = 2 * r + half;
            uint64_t data_bits = 0;
            unsigned flips = 0;
            for (const PoolFault &fault : stored.pool_faults) {
                if (fault.word != word) continue;
                data_bits ^= fault.data_bits;
                flips += unsigned(__builtin_popcount(fault.check_bits & 0xFF));
            }
            flips += unsigned(__builtin_popcountll(data_bits));
            if (flips == 1) corrected = true;
            if (flips < 2) continue;

            // An uncorrectable word goes out as read
            if (failed < 0) failed = int(word);
            for (unsigned bit = 0; bit < 64; bit++) {
                if (!((data_bits >> bit) & 1)) continue;
                unsigned byte = 8 * word + 7 - bit / 8;
                if (byte < stored.length) read.unit.data[byte] ^= uint8_t(1u << (bit % 8));
            }
        }
        if (corrected) read.corrected_reads++;
        if (failed < 0) continue;
        read.failed_reads++;
        read.unit.poisoned = true;
        if (read.flag_word < 0) read.flag_word = failed;
    }
    return read;
}

unsigned unit_frame_size(unsigned length) {
    if (length < 1) length = 1;
    if (length > 64) length = 64;
    return 2 + (length + 3) / 4 + 1;
}

unsigned unit_frame_size(const UnitFrame &frame) { return unit_frame_size(frame[1] & 0x7F); }

bool same_unit_frame(const UnitFrame &a, const UnitFrame &b) {
    unsigned size = unit_frame_size(a);
    if (unit_frame_size(b) != size) return false;
    for (unsigned w = 0; w < size; w++)
        if (a[w] != b[w]) return false;
    return true;
}

uint32_t unit_frame_crc(const UnitFrame &frame) {
    uint32_t reg = 0xFFFFFFFFu;
    unsigned crc_word = unit_frame_size(frame) - 1;
    for (unsigned w = 0; w < crc_word; w++) {
        uint8_t bytes[4] = {uint8_t(frame[w] >> 24), uint8_t(frame[w] >> 16),
                            uint8_t(frame[w] >> 8), uint8_t(frame[w])};
        reg = crc32_update(reg, bytes, 4);
    }
    return ~reg;
}

UnitFrame unit_frame(const Unit &unit, unsigned seq) {
    UnitFrame frame{};
    frame[0] = (0xD5u << 24) | ((seq & 0xFFF) << 12) | ((unit.queue & 0x3F) << 6) |
               ((unit.kind & 7) << 3) | (unit.first ? 4 : 0) | (unit.last ? 2 : 0) |
               (unit.msg_end ? 1 : 0);
    frame[1] = ((unit.qpn & 0xFFFFFF) << 8) | (unit.poisoned ? 0x80 : 0) | (unit.length & 0x7F);
    unsigned crc_word = unit_frame_size(frame) - 1;
    for (unsigned i = 0; i < unit.length && i < 64; i++)
        frame[2 + i / 4] |= uint32_t(unit.data[i]) << (24 - 8 * (i % 4));
    frame[crc_word] = unit_frame_crc(frame);
    return frame;
}

DecodedUnit decode_unit_frame(const UnitFrame &frame) {
    DecodedUnit result;
    result.words = unit_frame_size(frame);
    result.crc_ok = unit_frame_crc(frame) == frame[result.words - 1];
    result.seq = (frame[0] >> 12) & 0xFFF;
    Unit &unit = result.unit;
    unit.queue = (frame[0] >> 6) & 0x3F;
    unit.kind = (frame[0] >> 3) & 7;
    unit.first = frame[0] & 4;
    unit.last = frame[0] & 2;
    unit.msg_end = frame[0] & 1;
    unit.qpn = frame[1] >> 8;
    unit.poisoned = frame[1] & 0x80;
    unit.length = frame[1] & 0x7F;

    // Only the bytes of the payload words that were sent
    bool zero_tail = true;
    for (unsigned i = 0; i < 4 * (result.words - 3); i++) {
        uint8_t byte = uint8_t(frame[2 + i / 4] >> (24 - 8 * (i % 4)));
        if (i < unit.length)
            unit.data[i] = byte;
        else if (byte != 0)
            zero_tail = false;
    }
    result.format_ok = (frame[0] >> 24) == 0xD5 && unit.length >= 1 &&
                       unit.length <= 64 && zero_tail;
    return result;
}

uint32_t control_word(unsigned type, unsigned value) {
    uint32_t word = (0xBCu << 24) | ((type & 0xF) << 20) | ((value & 0xFFF) << 8);
    uint8_t bytes[3] = {uint8_t(word >> 24), uint8_t(word >> 16), uint8_t(word >> 8)};
    return word | crc8(bytes, 3);
}

bool decode_control_word(uint32_t word, unsigned &type, unsigned &value) {
    type = (word >> 20) & 0xF;
    value = (word >> 8) & 0xFFF;
    return (word >> 24) == 0xBC && control_word(type, value) == word;
}

bool seq_before(unsigned a, unsigned b) {
    unsigned distance = (b - a) & (seq_modulus - 1);
    return distance != 0 && distance < seq_modulus / 2;
}

unsigned seq_add(unsigned seq, unsigned count) { return (seq + count) & (seq_modulus - 1); }

unsigned lane_nibble(uint32_t word, int lane) { return (word >> (4 * lane)) & 0xF; }

}  // namespace refmodel
