// Side drift at the followed rate: both link sides, 36 links, from a retrain
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

#include <svdpi.h>
#include <verilated.h>

#include "Vdrift_top.h"
#include "Vdrift_top__Dpi.h"

static const int LINKS = 36;
static const int SIDE = 18;
static const double CROSSING = 25000.0;        // ps
static const double BIT = CROSSING / 12.0;
static const double TAP = 25.0;                // ps per DELAYF tap, as the cell model
static const int EDGES = 12;                   // edge-clock edges per crossing
static const int ORBIT = 3564;

// Configuration bits per side, with the crossing window and arrival lag where the RTL has them
#ifdef LINK_WINDOW
static const int CFG = 161;
#else
static const int CFG = 131;
#endif

// Receiver modes, as in link_rx
enum { M_IDLE = 0, M_LOST = 1, M_WAIT = 2, M_SCAN = 3, M_TRAIN = 4, M_TRACK = 5, M_PROBE = 6 };

// Cell models in their harness mode
// Each DELAYF reports its tap, and the harness applies it to the samples it presents on the
// pin. The link is read from the cell's scope name.
static int tap_of[LINKS];
static std::vector<int> link_of_cell;

static int link_from_scope(const char* name) {
    std::string s(name);
    int side = s.find("u_right") != std::string::npos ? SIDE : 0;
    size_t at = s.find("g_rx__BRA__");
    if (at != std::string::npos)
        return side + std::atoi(s.c_str() + at + 11);
    at = s.find("g_rx[");
    if (at != std::string::npos)
        return side + std::atoi(s.c_str() + at + 5);
    return -1;
}

extern "C" int ecp5_cell_attach(int kind) {
    const char* name = svGetNameFromScope(svGetScope());
    int link = link_from_scope(name);
    if (kind == 1 && link < 0) {
        std::fprintf(stderr, "DELAYF %s belongs to no link\n", name);
        std::exit(2);
    }
    link_of_cell.push_back(kind == 1 ? link : -1);
    return (int)link_of_cell.size();
}

extern "C" void ecp5_delayf_tap(int handle, int tap) {
    if (handle > 0 && handle <= (int)link_of_cell.size() && link_of_cell[handle - 1] >= 0)
        tap_of[link_of_cell[handle - 1]] = tap;
}

// The gearing starts in the documented word phase, which the stop, release, restart order
// gives on the board.
extern "C" int ecp5_gearing_start(int) { return 0; }

// Settings
struct Settings {
    double rate = 0.125;          // ps/us
    int speedup = 1;
    double extent = 3200.0;       // ps
    bool back = true;
    double eye = 883.0;           // ps, eye at the sampling flop
    double jitter = 12.0;         // ps rms
    uint64_t seed = 1;
    long tail = 4000;             // crossings after the drift
    int window_start = 3445;
    int window_length = 119;
    int lag = 1;
    double timeout = 3600.0;      // s of wall time
    const char* report = nullptr;
    bool verbose = false;
};

static uint64_t mix(uint64_t a, uint64_t b) {
    uint64_t h = a * 0x9E3779B97F4A7C15ull ^ (b + 0x632BE59BD9B4E019ull) * 0xBF58476D1CE4E5B9ull;
    h ^= h >> 31;
    h *= 0xD6E8FEB86659FD93ull;
    return h ^ (h >> 29);
}

static int64_t floor_div(int64_t a, int64_t b) { return a / b - ((a % b != 0) && ((a < 0) != (b < 0))); }

// Link streams
// Link n sends the word of crossing u from u x 25 ns + phase, start bit, d0 to d9 and stop
// bit. The word counts: d8..d0 = (149 u + 31 n + 17) mod 512 and d9 makes the parity even,
// so a word with good parity gives back u mod 512. Every transition is moved by the
// closure, early after a single bit and late after a longer run, which leaves the eye
// given at the flop, and by its own jitter. Even links drift later and odd ones earlier.
struct Streams {
    const Settings& set;
    double closure;
    double phase[LINKS];
    double drift_start = 1e300;
    double drift_rate = 0.0;      // ps per ps

    // edge displacement of the last two bits looked up, per link
    int64_t cached_bit[LINKS][2];
    double cached_shift[LINKS][2];

    explicit Streams(const Settings& s) : set(s) {
        closure = std::max(0.0, (BIT - s.eye) / 2.0);
        for (int n = 0; n < LINKS; n++) {
            phase[n] = std::fmod(1370.0 * n + 300.0 + 611.0 * (double)(s.seed - 1), CROSSING);
            cached_bit[n][0] = cached_bit[n][1] = INT64_MIN;
        }
    }

    static int word(int64_t u, int n) {
        int low = (int)(((u % 512 + 512) * 149 + n * 31 + 17) % 512);
        return (__builtin_popcount(low) & 1) << 9 | low;
    }

    static int bit(int64_t g, int n) {
        int64_t u = floor_div(g, 12);
        int b = (int)(g - 12 * u);
        if (b == 0)
            return 1;
        if (b == 11)
            return 0;
        return word(u, n) >> (b - 1) & 1;
    }

    double drift(int n, double t) const {
        double s = t > drift_start ? (t - drift_start) * drift_rate : 0.0;
        double d;
        if (s < set.extent)
            d = s;
        else if (set.back && s < 2.0 * set.extent)
            d = 2.0 * set.extent - s;
        else
            d = set.back ? 0.0 : set.extent;
        return n % 2 ? -d : d;
    }

    double jitter_draw(int n, int64_t g) const {
        double sum = -2.0;
        for (int k = 0; k < 4; k++)
            sum += (mix(set.seed * 1000003ull + n, (uint64_t)g * 4 + k) >> 11) * (1.0 / 9007199254740992.0);
        return sum * 1.7320508 * set.jitter;
    }

    // Displacement of the transition that starts bit g, 0 where there is none
    double shift(int n, int64_t g) {
        for (int k = 0; k < 2; k++)
            if (cached_bit[n][k] == g)
                return cached_shift[n][k];
        int now = bit(g, n), before = bit(g - 1, n);
        double s = 0.0;
        if (now != before)
            s = (bit(g - 2, n) == before ? closure : -closure) + jitter_draw(n, g);
        int slot = (int)(g & 1);
        cached_bit[n][slot] = g;
        cached_shift[n][slot] = s;
        return s;
    }

    // Pin value sampled at t through a line of the given taps
    int sample(int n, double t, int taps) {
        double e = t - taps * TAP - phase[n] - drift(n, t);
        int64_t g = (int64_t)std::floor(e / BIT);
        double into = e - g * BIT;
        if (into < shift(n, g))
            return bit(g - 1, n);
        if (into >= BIT + shift(n, g + 1))
            return bit(g + 1, n);
        return bit(g, n);
    }

    // Distance from the sampling phase at the given taps to the nearer eye edge, in ps
    double margin(int n, double t, int taps) const {
        double e = t - taps * TAP - phase[n] - drift(n, t);
        double into = e - std::floor(e / BIT) * BIT;
        return std::min(into, BIT - into) - closure;
    }
};

// Per-link counts
struct Counts {
    long good = 0, invalid = 0, parity = 0, unflagged = 0, neighbour = 0;
    long losses = 0, wraps = 0, measurements = 0;
    long later = 0;               // valid frames written a crossing later than the link's first
    int first_delay = -1;
    double margin = 1e9;
};

struct Harness {
    Settings set;
    VerilatedContext* context;
    Vdrift_top* top;
    Streams streams;
    int64_t edge = 0;
    int64_t xcnt = 0;           // bunch crossings since time 0
    int64_t xabs = 0;           // unwrapped xnum
    int xnum_last = 0;
    bool xnum_seen = false;
    bool start_pending = false;
    int start_toggle = 0;
    std::chrono::steady_clock::time_point wall_start;
    bool timed_out = false;

    long shift_of[LINKS];
    int candidate[LINKS];
    int agree[LINKS];
    bool known[LINKS];
    bool counting = false;
    bool realigned[LINKS];
    int mode_last[LINKS];
    bool probing_last[LINKS];
    int probe_from[LINKS], probe_low[LINKS], probe_high[LINKS];
    int half_of[LINKS];
    Counts count[LINKS];
    int printed = 0;

    explicit Harness(const Settings& s) : set(s), streams(set) {
        context = new VerilatedContext;
        top = new Vdrift_top{context};
        for (int n = 0; n < LINKS; n++) {
            shift_of[n] = 0;
            candidate[n] = -1;
            agree[n] = 0;
            known[n] = false;
            realigned[n] = false;
            mode_last[n] = M_IDLE;
            probing_last[n] = false;
        }
        wall_start = std::chrono::steady_clock::now();
    }

    double now() const { return edge * BIT; }

    int mode(int n) const { return (int)(wide_bits(top->link_mode.data(), 3 * n, 3)); }
    bool aligned(int n) const { return status_bits(n, 0, 1); }
    int arrival(int n) const { return (int)status_bits(n, 3, 4); }
    int tap(int n) const { return (int)status_bits(n, 7, 7); }

    static uint32_t wide_bits(const uint32_t* w, int lsb, int width) {
        uint64_t v = w[lsb / 32];
        if ((lsb % 32) + width > 32)
            v |= (uint64_t)w[lsb / 32 + 1] << 32;
        return (uint32_t)(v >> (lsb % 32)) & ((1u << width) - 1);
    }

    uint32_t status_bits(int n, int field, int width) const {
        int base = n < SIDE ? 30 * n : 541 + 30 * (n - SIDE);
        return wide_bits(top->status.data(), base + field, width);
    }

    void set_cfg(int lsb, int width, uint32_t value) {
        for (int k = 0; k < width; k++) {
            int b = lsb + k;
            uint32_t mask = 1u << (b % 32);
            if (value >> k & 1)
                top->cfg[b / 32] |= mask;
            else
                top->cfg[b / 32] &= ~mask;
        }
    }

    void set_link(int n, int boundary, int offset) {
        int base = n < SIDE ? 7 * n : CFG + 7 * (n - SIDE);
        set_cfg(base, 1, 1);
        set_cfg(base + 1, 4, boundary);
        set_cfg(base + 5, 2, offset);
    }

    void set_side(int retrain, int auto_train) {
        for (int side = 0; side < 2; side++) {
            set_cfg(CFG * side + 126, 4, retrain);
            set_cfg(CFG * side + 130, 1, auto_train);
#ifdef LINK_WINDOW
            set_cfg(CFG * side + 131, 12, set.window_start);
            set_cfg(CFG * side + 143, 12, set.window_length);
            set_cfg(CFG * side + 155, 6, set.lag);
#endif
        }
    }

    // One edge-clock edge. The edge clock rises on even edges, the link clock on every
    // fourth and the bunch clock on every twelfth, which is the divider phase that the
    // sequencer chooses (the link clock rises with c40).
    void step() {
        double t = now();
        for (int n = 0; n < LINKS; n++) {
            uint64_t bitmask = 1ull << n;
            if (streams.sample(n, t, tap_of[n]))
                top->pin |= bitmask;
            else
                top->pin &= ~bitmask;
        }
        int e4 = (int)(edge % 4), e12 = (int)(edge % 12);
        top->eclk = edge % 2 == 0;
        if (e4 == 0)
            top->clk = 1;
        else if (e4 == 2)
            top->clk = 0;
        if (e12 == 0)
            top->c40 = 1;
        else if (e12 == 6)
            top->c40 = 0;
        context->time((uint64_t)std::llround(t));
        top->eval();

        if (e12 == 0) {
            xcnt++;
            if (start_pending && xcnt % 2 == 1) {
                start_toggle ^= 1;
                top->start_t = start_toggle;
                top->start_xcnt = (uint32_t)((xcnt + 1) & 0xFFF);
#ifdef LINK_WINDOW
                top->start_bcn = (uint32_t)((xcnt + 1) % ORBIT);
#endif
                start_pending = false;
            }
        }
        if (e4 == 0)
            link_cycle();
        edge++;
    }

    void crossings(long k) {
        for (long i = 0; i < k * EDGES; i++)
            step();
    }

    // After every rising edge of the link clock: ring writes, modes and measurements
    void link_cycle() {
        int xnum = top->xnum;
        if (xnum_seen)
            xabs += (xnum - xnum_last + 4096) % 4096;
        xnum_last = xnum;
        xnum_seen = true;
        if (!(top->run & 1))
            return;
        bool crossing_start = top->lcyc == 0;

        for (int side = 0; side < 2; side++) {
            uint64_t found = top->eye_found >> (27 * side) & ((1ull << 27) - 1);
            if (found >> 26 & 1) {
                int n = SIDE * side + (int)(found >> 21 & 31);
                half_of[n] = (int)(found & 63);
                if (set.verbose) {
                    char what[160];
                    int end = 127 - (int)(found >> 13 & 127);
                    std::snprintf(what, sizeof what, "sweep %s: run ends at tap %d, centre at %d, half eye %d",
                                  found >> 20 & 1 ? "failed" : "passed", end, end - (int)(found >> 6 & 127),
                                  half_of[n]);
                    note(n, what);
                }
            }
        }
        for (int n = 0; n < LINKS; n++) {
            int m = mode(n);
            if (set.verbose && m == M_TRACK && (mode_last[n] == M_TRAIN || mode_last[n] == M_SCAN)) {
                char what[160];
                std::snprintf(what, sizeof what, "tracking at tap %d, margin %.1f ps", tap_of[n],
                              streams.margin(n, now(), tap_of[n]));
                note(n, what);
            }
            bool probe = top->probing >> n & 1;
            if (counting) {
                if (m == M_TRACK || m == M_PROBE)
                    realigned[n] = true;
                if (m == M_LOST && mode_last[n] != M_LOST) {
                    count[n].losses++;
                    note(n, "lost alignment");
                }
                if (realigned[n] && mode_last[n] == M_TRACK && m == M_TRAIN) {
                    count[n].wraps++;
                    if (set.verbose)
                        note(n, "wrap");
                }
                if (probe && !probing_last[n]) {
                    count[n].measurements++;
                    probe_from[n] = probe_low[n] = probe_high[n] = tap_of[n];
                }
                if (probe) {
                    probe_low[n] = std::min(probe_low[n], tap_of[n]);
                    probe_high[n] = std::max(probe_high[n], tap_of[n]);
                }
                if (!probe && probing_last[n] && set.verbose) {
                    char what[160];
                    std::snprintf(what, sizeof what, "measured from tap %d out to %d, back at %d, margin %.1f ps",
                                  probe_from[n], probe_low[n] < probe_from[n] ? probe_low[n] : probe_high[n],
                                  tap_of[n], streams.margin(n, now(), tap_of[n]));
                    note(n, what);
                }
                if (crossing_start && m == M_TRACK)
                    count[n].margin = std::min(count[n].margin, streams.margin(n, now(), tap_of[n]));
            }
            mode_last[n] = m;
            probing_last[n] = probe;

            if (top->ring_we >> n & 1)
                ring_write(n, wide_bits(top->ring_wdata.data(), 15 * n, 15),
                           (int)wide_bits(top->ring_waddr.data(), 3 * n, 3));
        }
    }

    static int decode(int data, int n) {
        int low = data & 511;
        return ((low - 31 * n - 17) % 512 + 512) % 512 * 189 % 512;   // 189 is 1 / 149 mod 512
    }

    // Frames are judged by the crossing that their ring slot stands for, not by the
    // crossing of the write: a frame that ends in the window after next is written a
    // crossing later into the same slot. The write comes 2 to 5 crossings after the
    // slot's crossing, so the 3-bit address names it.
    void ring_write(int n, uint32_t wdata, int slot) {
        int64_t tagged = xabs - ((xabs - slot) % 8 + 8) % 8;
        int data = wdata & 1023;
        Counts& w = count[n];
        if (counting && (wdata >> 14 & 1)) {
            int delay = (int)(xabs - tagged);
            if (w.first_delay < 0)
                w.first_delay = delay;
            else if (delay > w.first_delay)
                w.later++;
        }
        bool valid = wdata >> 14 & 1;
        Counts& c = count[n];
        if (!valid) {
            if (counting)
                c.invalid++;
            return;
        }
        if (__builtin_popcount(data) & 1) {
            if (counting)
                c.parity++;
            return;
        }
        int u = decode(data, n);
        if (!known[n]) {
            int s = (int)(((tagged - u) % 512 + 512) % 512);
            agree[n] = s == candidate[n] ? agree[n] + 1 : 0;
            candidate[n] = s;
            if (agree[n] >= 3) {
                known[n] = true;
                shift_of[n] = s;
            }
            if (counting) {
                c.unflagged++;
                note(n, "frame before the frame shift is known");
            }
            return;
        }
        int expect = (int)(((tagged - shift_of[n]) % 512 + 512) % 512);
        if (u == expect) {
            if (counting)
                c.good++;
            return;
        }
        if (counting) {
            c.unflagged++;
            if ((u - expect + 512) % 512 == 1 || (expect - u + 512) % 512 == 1)
                c.neighbour++;
            char what[160];
            std::snprintf(what, sizeof what, "frame %d passed as %03x, sent %03x (mode %d, tap %d, margin %.1f ps)",
                          expect, data, Streams::word(expect, n), mode(n), tap_of[n],
                          streams.margin(n, now(), tap_of[n]));
            note(n, what);
        }
    }

    void note(int n, const char* what) {
        if (printed++ < 200 || set.verbose)
            std::printf("%10.3f us  crossing %lld  link %d: %s\n", now() * 1e-6, (long long)xabs, n, what);
    }

    bool all(bool (Harness::*test)(int) const) const {
        for (int n = 0; n < LINKS; n++)
            if (!(this->*test)(n))
                return false;
        return true;
    }

    bool is_aligned(int n) const { return aligned(n); }
    bool is_known(int n) const { return known[n]; }

    // Waits up to limit crossings for every link to pass the test, false on a time-out
    bool wait_for(bool (Harness::*test)(int) const, long limit, long& took) {
        for (took = 0; took < limit; took++) {
            if (all(test))
                return true;
            crossings(1);
        }
        return all(test);
    }

    bool wall_time_left() {
        double used = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
        if (used > set.timeout)
            timed_out = true;
        return !timed_out;
    }
};

static void usage() {
    std::puts("drift [--rate PS_PER_US] [--speedup N] [--extent PS] [--back | --no-back] [--eye PS] [--jitter PS_RMS]\n"
              "      [--seed N] [--tail CROSSINGS] [--window-start N] [--window-length N] [--lag N]\n"
              "      [--timeout S] [--report FILE] [--verbose]");
}

int main(int argc, char** argv) {
    Settings set;
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&](void) -> const char* {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", a.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (a == "--rate") set.rate = std::atof(value());
        else if (a == "--speedup") set.speedup = std::atoi(value());
        else if (a == "--extent") set.extent = std::atof(value());
        else if (a == "--back") set.back = true;
        else if (a == "--no-back") set.back = false;
        else if (a == "--eye") set.eye = std::atof(value());
        else if (a == "--jitter") set.jitter = std::atof(value());
        else if (a == "--seed") set.seed = std::strtoull(value(), nullptr, 10);
        else if (a == "--tail") set.tail = std::atol(value());
        else if (a == "--window-start") set.window_start = std::atoi(value());
        else if (a == "--window-length") set.window_length = std::atoi(value());
        else if (a == "--lag") set.lag = std::atoi(value());
        else if (a == "--timeout") set.timeout = std::atof(value());
        else if (a == "--report") set.report = value();
        else if (a == "--verbose") set.verbose = true;
        else if (a.rfind("+verilator", 0) == 0) continue;
        else {
            usage();
            return 2;
        }
    }
    if (set.rate <= 0.0 || set.speedup < 1 || set.extent <= 0.0) {
        std::fprintf(stderr, "rate, speed-up and extent must be positive\n");
        return 2;
    }
    if (DRIFT_TICK * set.speedup != 8000) {
        std::fprintf(stderr, "model built with DRIFT_TICK %d, which is not 8000 / %d\n", DRIFT_TICK, set.speedup);
        return 2;
    }

    Harness h(set);
    Vdrift_top* top = h.top;
    std::vector<std::string> failures;
    auto check = [&](bool ok, const std::string& what) {
        if (!ok)
            failures.push_back(what);
        return ok;
    };

    // Reset, gearing release and start
    top->rst = 1;
    top->gear_rst = 1;
    top->cfg_valid = 0;
    for (int n = 0; n < LINKS; n++)
        h.set_link(n, n % 12, n % 3);
    h.set_side(1, 1);
    h.crossings(4);
    top->gear_rst = 0;
    h.crossings(4);
    top->rst = 0;
    h.crossings(4);
    h.start_pending = true;
    h.crossings(8);
    check(top->run == 3, "both timebases run");
    check(top->div_phase == 0, "chosen divider phase on both sides");

    // Training, timing-in and the frame shifts
    long took = 0;
    top->cfg_valid = 1;
    bool ok = check(h.wait_for(&Harness::is_aligned, 8000, took), "all 36 links aligned after the configuration");
    std::printf("links aligned %ld crossings after the configuration\n", took);
    for (int n = 0; ok && n < LINKS; n++) {
        h.set_link(n, (h.arrival(n) + 6) % 12, n % 3);
        h.known[n] = false;
        h.agree[n] = 0;
    }
    h.set_side(2, 1);
    h.crossings(8);
    ok = ok && check(h.wait_for(&Harness::is_aligned, 8000, took), "all 36 links aligned after the timing-in");
    ok = ok && check(h.wait_for(&Harness::is_known, 200, took), "every frame shift found");

    // Drift from a retrain
    double speed = set.rate * set.speedup;
    long drift_crossings = (long)std::ceil(set.extent * (set.back ? 2.0 : 1.0) / speed * 1e6 / CROSSING);
    std::string window = "no crossing window in this RTL";
#ifdef LINK_WINDOW
    window = "window " + std::to_string(set.window_start) + " length " + std::to_string(set.window_length) +
             ", arrival lag " + std::to_string(set.lag);
#endif
    std::printf("drift %.4f ps/us (%d x %.4f) over %.0f ps%s, %ld crossings; eye %.0f ps, jitter %.1f ps rms; "
                "DRIFT_TICK %d; %s\n", speed, set.speedup, set.rate, set.extent, set.back ? " and back" : "",
                drift_crossings, set.eye, set.jitter, DRIFT_TICK, window.c_str());
    std::fflush(stdout);
    long counted = 0;
    if (ok) {
        h.set_side(3, 1);
        h.counting = true;
        h.streams.drift_rate = speed * 1e-6;
        h.streams.drift_start = h.now();
        for (long x = 0; x < drift_crossings + set.tail; x += 1000) {
            h.crossings(std::min(1000L, drift_crossings + set.tail - x));
            counted = std::min(x + 1000, drift_crossings + set.tail);
            if (!h.wall_time_left())
                break;
            if (set.verbose && x % 100000 == 0) {
                std::printf("%ld crossings\n", x);
                std::fflush(stdout);
            }
        }
        h.counting = false;
        check(!h.timed_out, "finished inside the time-out");
    }

    // Report
    Counts total;
    double least = 1e9;
    int late_links = 0;
    int least_link = -1;
    std::string table;
    char line[256];
    std::snprintf(line, sizeof line, "link  tap  measurements  wraps  losses     good  invalid  parity  unflagged  neighbour  margin_ps\n");
    table += line;
    for (int n = 0; n < LINKS; n++) {
        const Counts& c = h.count[n];
        std::snprintf(line, sizeof line, "%4d  %3d  %12ld  %5ld  %6ld  %7ld  %7ld  %6ld  %9ld  %9ld  %9.1f\n", n,
                      tap_of[n], c.measurements, c.wraps, c.losses, c.good, c.invalid, c.parity, c.unflagged,
                      c.neighbour, c.margin);
        table += line;
        total.good += c.good;
        total.invalid += c.invalid;
        total.parity += c.parity;
        total.unflagged += c.unflagged;
        total.neighbour += c.neighbour;
        total.later += c.later;
        late_links += c.later > 0;
        total.losses += c.losses;
        total.wraps += c.wraps;
        total.measurements += c.measurements;
        if (c.margin < least) {
            least = c.margin;
            least_link = n;
        }
        if (ok) {
            check(h.realigned[n], "link " + std::to_string(n) + " aligned again after the retrain");
            check(c.measurements > 0, "link " + std::to_string(n) + " measured at least once");
        }
    }
    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - h.wall_start).count();
    std::string summary;
    std::snprintf(line, sizeof line, "%ld crossings x 36 links: %ld frames correct, %ld invalid, %ld with parity errors\n",
                  counted, total.good, total.invalid, total.parity);
    summary += line;
    std::snprintf(line, sizeof line, "%ld measurements, %ld wraps, %ld losses of alignment\n", total.measurements,
                  total.wraps, total.losses);
    summary += line;
    std::snprintf(line, sizeof line, "UNFLAGGED %ld frames reached the ring changed without a flag (%ld from a neighbouring crossing)\n",
                  total.unflagged, total.neighbour);
    summary += line;
    std::snprintf(line, sizeof line, "%ld valid frames on %d links written a crossing later than their link's first, "
                  "which a read offset set for the first write time would miss\n", total.later, late_links);
    summary += line;
    std::snprintf(line, sizeof line, "smallest margin from a tracking sample to the eye edge %.1f ps (link %d)\n", least,
                  least_link);
    summary += line;
    std::snprintf(line, sizeof line, "wall time %.0f s\n", wall);
    summary += line;
    if (ok) {
        check(counted == drift_crossings + set.tail, "whole drift run");
        check(total.unflagged == 0, "no frame reaches the ring changed without a flag");
        check(total.losses == 0, "no loss of alignment");
    }
    std::string verdict;
    if (failures.empty())
        verdict = "PASS drift\n";
    else {
        for (const std::string& f : failures)
            verdict += "FAIL " + f + "\n";
        verdict += "FAIL drift: " + std::to_string(failures.size()) + " checks failed\n";
    }
    std::fputs(table.c_str(), stdout);
    std::fputs(summary.c_str(), stdout);
    std::fputs(verdict.c_str(), stdout);
    if (set.report) {
        FILE* f = std::fopen(set.report, "w");
        if (!f) {
            std::fprintf(stderr, "cannot write %s\n", set.report);
            return 1;
        }
        std::fprintf(f, "speed-up %d, drift %.4f ps/us over %.0f ps%s, eye %.0f ps, jitter %.1f ps rms, seed %llu, %s\n",
                     set.speedup, speed, set.extent, set.back ? " and back" : "", set.eye, set.jitter,
                     (unsigned long long)set.seed, window.c_str());
        std::fputs(table.c_str(), f);
        std::fputs(summary.c_str(), f);
        std::fputs(verdict.c_str(), f);
        std::fclose(f);
    }
    top->final();
    delete top;
    return failures.empty() ? 0 : 1;
}
