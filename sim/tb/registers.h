// Host register map and timing figures from doc/interface.rst
#pragma once

#include <cstdint>

// Word addresses (A18 to A1). The board answers where A23 to A19 equal ga_slot.
namespace reg {
const uint32_t ID = 0x000;
const uint32_t SEQ = 0x004;          // 3:0 state, 5 reference is the oscillator, 6 traffic enabled,
                                     // 7 preset loaded, 8 no preset for the geographic address,
                                     // 9 phase not recovered
const uint32_t DOMAINS = 0x005;      // 3:0 ll, lr, a, b down
const uint32_t STICKY = 0x006;
const uint32_t RESET = 0x007;        // 0 ll, 1 lr, 2 a, 3 b
const uint32_t LOSSES = 0x011;
const uint32_t RELOCKS = 0x012;
const uint32_t UNLOCKS = 0x013;
const uint32_t PHASE_RETRIES = 0x017;
const uint32_t PHASE_SEEN = 0x018;
const uint32_t PHASE_LIMIT = 0x019;  // 7:0 limit, 15:8 failed checks since the last that passed
const uint32_t LOSS_TIME = 0x020;
const uint32_t RETURN_TIME = 0x021;  // microseconds
const uint32_t LOCK_TIME = 0x022;    // microseconds

inline uint32_t side_base(int link) { return link < 18 ? 0x100 : 0x200; }
inline uint32_t LINK(int link) { return side_base(link) + link % 18; }            // 0 enable, 4:1 boundary, 6:5 offset
inline uint32_t SIDE(int side) { return 0x120 + 0x100 * side; }                     // 15 retrain
inline uint32_t WINDOW_START(int side) { return SIDE(side) + 1; }                   // 11:0, reset 3445
inline uint32_t WINDOW_LEN(int side) { return SIDE(side) + 2; }                     // 11:0, reset 119
inline uint32_t SIDE_STAT(int side) { return 0x164 + 0x100 * side; }                // 0 divider phase
inline uint32_t LINK_STAT(int link) { return side_base(link) + 0x40 + 2 * (link % 18); }  // 0 aligned, 6:3 arrival
inline uint32_t LINK_ERR(int link) { return LINK_STAT(link) + 1; }

const uint32_t RING_OFFSET = 0x300;
const uint32_t SEED_THR = 0x301;
const uint32_t BANK = 0x302;
const uint32_t LOAD = 0x303;         // write 4 target bank, 7:5 source; read 3:0 sequence
const uint32_t SPY_MODE = 0x305;
const uint32_t START_X = 0x306;
const uint32_t ARRIVAL_LAG = 0x307;  // 5:0, reset 1
const uint32_t PILEUP = 0x308;       // 0 subtraction enable, reset 1
const uint32_t PU_LEVEL = 0x309;     // 5:0 word level
inline uint32_t PU_EDGES(int pair) { return 0x30A + pair; }  // edges 2p+1 in 5:0 and 2p+2 in 13:8
const uint32_t PU_STAT = 0x315;      // 5:0 level, 10:8 bin of the latest crossing
const uint32_t TAG_ERR = 0x310;
const uint32_t SPY_BCN = 0x314;      // 11:0 bunch crossing of spy entry 0
const uint32_t PARITY_ERR = 0x311;
const uint32_t ARRAY_STAT = 0x312;   // 0 swap done, 1 bank in use, 5:2 load done, 6 busy, 7 spy done
inline uint32_t TOWER_THR(int tower) { return 0x380 + tower; }

const uint32_t RO_ENABLE = 0x400;
const uint32_t LATENCY = 0x401;
const uint32_t SLICES = 0x402;
const uint32_t SLICE_OFF = 0x403;
const uint32_t ACCEPTS_LO = 0x410;
const uint32_t EVENTS_LO = 0x412;
const uint32_t HIGH = 0x411;         // 3:0 bits 19:16 latched by a read of 0x410 or 0x412
const uint32_t HEADER_ONLY = 0x414;
const uint32_t RO_STAT = 0x415;      // 4:0 queue level, 5 busy
const uint32_t BCR_ERR = 0x416;

inline uint32_t STAGING(int word) { return 0x01000 + word; }
const size_t PARAM_WORDS = 360;
inline uint32_t SPY(int unit, int entry) { return 0x20000 + 1024 * unit + entry; }

const uint16_t ID_VALUE = 0x7A55;
const uint16_t DEAD = 0xDEAD;
const int STATE_RUNNING = 15;
const int SPY_ENTRIES = 1024;
}  // namespace reg

// Crossing relations and limits at the pins. l1a and bcr are driven for one crossing around
// the bunch-clock edge that samples them, and a pulse is named by the crossing that edge starts.
struct TimingConstants {
    int bcr_to_zero = 1;          // bcn is 0 in the crossing after the one that samples BCR
    int l1a_extra = 0;            // an accept sampled in crossing j takes crossing j - latency
    int latency_limit = 20;       // pin to pin, earliest link
    double write_ack_ns = 200;    // DS0* low to DTACK* low
    double read_ack_ns = 275;
    double release_ns = 100;      // DS0* high to DTACK* released
};
