// Top-level testbench of tau_top: common types of the harness
#pragma once

#include <array>
#include <cmath>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "svdpi.h"

// Time grid: 25 ns / 24,000, so the 40, 100, 120 and 240 MHz edges and the 480 Mb/s bit
// times are whole numbers of ticks, and one DELAYF tap (25 ps) is 24 ticks.
typedef int64_t Tick;
const Tick CROSSING = 24000;
const Tick BIT_TIME = 2000;
const Tick TAP_DELAY = 24;
const Tick NEVER = INT64_MAX;
const int LINKS = 36;
const int PAIRS = 4;
const int ORBIT = 3564;

inline Tick ns(double value) { return std::llround(value * 24000.0 / 25.0); }
inline Tick ps(double value) { return std::llround(value * 24.0 / 25.0); }
inline double to_ns(Tick t) { return t * 25.0 / 24000.0; }
inline int64_t floor_div(int64_t a, int64_t b) { return a / b - ((a % b != 0) && ((a < 0) != (b < 0))); }
inline int64_t floor_mod(int64_t a, int64_t b) { return a - floor_div(a, b) * b; }

uint64_t mix_hash(uint64_t a, uint64_t b, uint64_t c);

// Failure and pass bookkeeping: every check adds to one of the counters
struct Verdict {
    int passed = 0;
    int failed = 0;
    int reported = 0;
    void check(bool ok, const std::string& what);
    void fail(const std::string& what);
    void note(const std::string& what);
};
extern Verdict verdict;

// Bunch clock with outages, runt pulses and missing pulses
struct BunchClock {
    Tick phase = 0;
    struct Outage { Tick from, to; };
    struct Runt { Tick at, width; };
    std::vector<Outage> outages;
    std::vector<Runt> runts;
    std::vector<int64_t> missing;  // crossings whose pulse is left out
    bool level = false;

    bool nominal_suppressed(int64_t edge) const;
    Tick next_change(Tick after) const;
    bool level_at(Tick t) const;
};

// Free-running oscillator, slightly off the bunch frequency
struct Oscillator {
    double half_period = CROSSING / 2.0;
    double phase = 0.0;
    bool level = false;
    void set(double ppm, Tick start) { half_period = CROSSING / 2.0 / (1.0 + ppm * 1e-6); phase = start; }
    Tick edge_time(int64_t k) const { return std::llround(phase + k * half_period); }
    Tick next_change(Tick after) const;
    bool level_at(Tick t) const;
};

struct PllSettings {
    Tick phase_error = ps(150);
    Tick lock_delay = ns(3000);
    Tick tolerance = ps(400);
    Tick unlock_delay = ns(2000);  // LOCK falls this long after the last reference edge
    bool unlock_on_step = true;  // a reference phase step drops LOCK until relock
    bool stop_on_step = false;   // and stops the outputs until then
    bool stop_when_lost = false;  // outputs stop when the reference stops
    uint64_t seed = 1;  // draws of the locks that follow a moved one
};

// Harness side of one EHXPLLL: follows its CLKI and drives its outputs and LOCK
class Pll {
public:
    Pll(int index, svScope scope, const std::string& name, const int* params);
    std::string name;
    int index;
    PllSettings settings;
    int outputs = 0;  // bit 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3, 4 LOCK
    int lock_count = 0;
    int unlock_count = 0;
    Tick lock_rise = -1, lock_fall = -1, reset_rise = -1;  // latest LOCK edges and RST rise
    int switches = 0;  // reference switches seen on CLKI, and those made out of reset
    int live_switches = 0;
    bool dirty = true;
    // While locked: feedback rising edge less the last reference edge, and rising edges per output
    Tick phase_min = NEVER, phase_max = -NEVER;
    int64_t rises[4] = {0, 0, 0, 0};
    Tick first_rise[4] = {-1, -1, -1, -1}, last_rise[4] = {-1, -1, -1, -1};
    std::string report() const;

    Tick next_event() const;
    void advance(Tick now);
    void push_and_sense(Tick now);
    double output_period_ns(int which) const;
    bool enabled(int which) const { return (enables >> which) & 1; }
    int divider(int which) const { return div8[which] / 8; }

private:
    struct Segment { int64_t tick; double time; double step; };
    svScope scope;
    int clki_div, clkfb_div, feedback, enables;
    int div8[4], half8[4], offset8[4];
    int64_t period8;  // eighth-VCO ticks per PFD period
    enum State { IDLE, FREE, LOCKED } state = IDLE;
    bool clki = false, reset = false;
    int64_t ref_count = 0;
    Tick last_pfd = -1;
    Tick last_ref = -1;
    double pfd_period = 0.0;
    Tick stable_since = -1;
    std::deque<Segment> segments;
    int64_t next_tick = 0;
    int64_t feedback_tick = 0;
    Tick lock_at = -1;
    // Error of the last lock, and the one before a scenario moved it
    Tick lock_error = NEVER;
    Tick settled_error = NEVER;
    bool moved = false;
    std::mt19937_64 chance;
    bool chance_seeded = false;
    int source = -1;  // pin on CLKI: 0 bunch clock, 1 oscillator, -1 not yet known

    double time_of(int64_t tick) const;
    int64_t boundary_after(int64_t tick) const;
    int levels_at(int64_t tick) const;
    void acquire(Tick now, bool keep_lock);
    void reference_edge(Tick now);
    Tick watchdog() const;
};

// Cells found in the design through their DPI attach calls
struct CellRegistry {
    struct Cell { int kind; svScope scope; std::string name; int tap = 0; int link = -1; };
    std::vector<Cell> cells;
    std::vector<std::unique_ptr<Pll>> plls;
    std::vector<int> oddr;
    int oddr_edges = 0;
    bool pin_bunch = false, pin_osc = false;  // pin levels of the last evaluation
    std::function<int(const std::string&)> divider_start;
    std::function<int(const std::string&)> gearing_start;  // 1 for the shifted word phase
};
extern CellRegistry registry;

// One input link: timing, drift and jitter of its serial stream
struct LinkTiming {
    Tick base = 0;  // start of the frame of system crossing 0 at the pin
    double drift_rate = 0.0;  // ticks per tick
    Tick drift_amplitude = 0;
    Tick drift_offset = 0;
    Tick jitter = 0;  // peak, uniform
    int delayf = -1;  // registry index, -1 when the pin has no DELAYF
};

class LinkStreams {
public:
    std::array<LinkTiming, LINKS> timing;
    Tick window = ps(40);  // samples this close to a transition take a random value
    uint64_t seed = 1;
    std::map<int64_t, std::array<uint16_t, LINKS>> words;  // system crossing to words, zero elsewhere
    std::function<int(int link, int64_t crossing)> pattern;  // used instead while set

    int word(int link, int64_t crossing) const;
    int bit(int link, int64_t index) const;
    Tick drift(int link, Tick t) const;
    Tick boundary(int link, int64_t index, Tick start) const;
    int sample(int link, Tick t) const;
    int tap(int link) const;
    int64_t pin_crossing(int link, int64_t crossing) const;
    Tick arrival(int link, int64_t crossing) const;
};

// One output pair: bits as the ODDRX2F sends them, then frames
struct OutFrame { int word; Tick start; bool ok; };

class OutputPair {
public:
    int pair = 0;
    std::vector<uint8_t> bits;
    std::vector<Tick> times;
    std::vector<OutFrame> frames;
    int phase = -1;
    size_t next_start = 0;
    std::vector<Tick> framing_errors;  // start times of frames with a bad start, stop or parity bit
    std::function<bool(int pair, int word)> plausible;

    void push(int bit, Tick t);

private:
    int decode(size_t start, bool& ok) const;
    void try_lock();
};

// Reduced A24/D16 VME master
struct VmeMaster {
    enum Phase { IDLE, SETUP, WAIT_ACK, HOLD, WAIT_RELEASE, GAP } phase = IDLE;
    bool write = false;
    uint32_t address = 0;  // word address within the board's window
    uint16_t data = 0;
    uint16_t read_data = 0;
    Tick next = NEVER;
    Tick strobe_time = 0;
    Tick release_time = 0;
    Tick deadline = NEVER;
    bool ds_n = true;
    bool done = false;
    bool timed_out = false;
    std::vector<Tick> write_acks, read_acks, releases;
    struct Slow { bool write; uint32_t address; Tick at, ack; };
    std::vector<Slow> slow;  // accesses past the limit below
    Tick write_limit = NEVER, read_limit = NEVER;
    Tick setup = ns(40), hold = ns(30), gap = ns(40), bus_timer = ns(20000);
    int slot = -1;         // A23 to A19 of the cycle, -1 for the board's own slot
    bool counted = true;   // an acknowledge of this board's goes into write_acks or read_acks
};

// Other boards in the crate. One pulls the shared DTACK* line low for a cycle to its slot and
// releases it once DS0* is high again. The line is low while any board pulls it.
struct OtherBoard {
    bool present = false;    // a board in every other slot
    Tick answer = ns(200);   // DS0* low to its DTACK* low
    Tick release = ns(2);    // DS0* high to its DTACK* released
    bool dtack = false;
    bool pending = false;    // the level that DTACK* takes at `next`
    Tick next = NEVER;
    int answered = 0;
};

struct Captured { int frame; Tick time; };

struct PulseTrain { std::vector<int64_t> crossings; size_t next = 0; };
