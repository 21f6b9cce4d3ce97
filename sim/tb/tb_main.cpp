// Top-level testbench of tau_top: cases, scenarios and checks
#include <algorithm>
#include <cctype>
#include <cstdio>
#include <cstdlib>
#include <filesystem>
#include <fstream>
#include <set>
#include <sstream>

#include "board.h"
#include "ports.h"
#include "resume.h"
#include "registers.h"
#include "watch.h"

Verdict verdict;

void Verdict::check(bool ok, const std::string& what) {
    if (ok)
        passed++;
    else
        fail(what);
}

void Verdict::fail(const std::string& what) {
    failed++;
    if (reported++ < 100)
        std::printf("FAIL %s\n", what.c_str());
}

void Verdict::note(const std::string& what) { std::printf("note: %s\n", what.c_str()); }

static const TimingConstants timing;

// Case files

struct CaseData {
    std::string name;
    std::string dir;
    std::map<std::string, long> config;
    std::vector<std::pair<int, int>> thresholds;
    std::vector<int> pileup_edges;
    std::vector<uint16_t> params;
    std::vector<uint16_t> params_alt;  // the other bank's set
    std::vector<std::array<uint16_t, LINKS>> links;
    std::vector<std::array<uint16_t, PAIRS>> frames;
    std::vector<std::array<uint16_t, PAIRS>> frames_alt;  // under the other enable or bank
    std::vector<int> accepts;
    std::vector<int> readout;
};

static bool read_lines(const std::string& path, std::vector<std::string>& lines, bool required) {
    std::ifstream in(path);
    if (!in) {
        if (required)
            verdict.fail("cannot read " + path);
        return false;
    }
    std::string line;
    while (std::getline(in, line))
        if (!line.empty() && line[0] != '#')
            lines.push_back(line);
    return true;
}

static bool parse_hex_row(const std::string& line, size_t count, std::vector<long>& values) {
    std::istringstream row(line);
    std::string item;
    values.clear();
    while (row >> item) {
        char* end;
        values.push_back(std::strtol(item.c_str(), &end, 16));
        if (*end)
            return false;
    }
    return values.size() == count;
}

static bool load_case(const std::string& dir, CaseData& c) {
    c.name = dir.substr(dir.find_last_of('/') + 1);
    c.dir = dir;
    std::vector<std::string> lines;
    bool ok = read_lines(dir + "/config.txt", lines, true);
    for (const std::string& line : lines) {
        std::istringstream row(line);
        std::string key;
        long a = 0, b = 0;
        row >> key >> a;
        if (key == "tower_threshold") {
            row >> b;
            c.thresholds.push_back({(int)a, (int)b});
        } else if (key == "pileup_edges") {
            c.pileup_edges = {(int)a};
            for (int e = 1; e < 7 && row >> b; e++)
                c.pileup_edges.push_back((int)b);
            if (c.pileup_edges.size() != 7)
                row.setstate(std::ios::failbit);
        } else {
            c.config[key] = a;
        }
        if (row.fail()) {
            verdict.fail(dir + "/config.txt: cannot parse \"" + line + "\"");
            ok = false;
        }
    }
    for (const char* key : {"preset", "first_bcn", "seed_threshold", "slice_count", "slice_offset",
                            "accept_latency"})
        if (!c.config.count(key)) {
            verdict.fail(dir + "/config.txt has no " + key);
            ok = false;
        }

    std::vector<long> values;
    lines.clear();
    ok &= read_lines(dir + "/links.txt", lines, true);
    for (const std::string& line : lines) {
        if (!parse_hex_row(line, LINKS, values)) {
            verdict.fail(dir + "/links.txt: bad line \"" + line + "\"");
            return false;
        }
        std::array<uint16_t, LINKS> row;
        for (int n = 0; n < LINKS; n++)
            row[n] = (uint16_t)values[n];
        c.links.push_back(row);
    }
    for (const char* name : {"expect_frames.txt", "expect_frames_alt.txt"}) {
        bool alt = name[13] == '_';
        auto& frames = alt ? c.frames_alt : c.frames;
        lines.clear();
        if (!read_lines(dir + "/" + name, lines, !alt)) {
            ok &= alt;
            continue;
        }
        for (const std::string& line : lines) {
            if (!parse_hex_row(line, PAIRS, values)) {
                verdict.fail(dir + "/" + name + ": bad line \"" + line + "\"");
                return false;
            }
            std::array<uint16_t, PAIRS> row;
            for (int p = 0; p < PAIRS; p++)
                row[p] = (uint16_t)values[p];
            frames.push_back(row);
        }
        if (frames.size() != c.links.size()) {
            verdict.fail(dir + ": " + name + " and links.txt differ in length");
            ok = false;
        }
    }
    lines.clear();
    ok &= read_lines(dir + "/accepts.txt", lines, true);
    for (const std::string& line : lines)
        c.accepts.push_back(std::atoi(line.c_str()));
    lines.clear();
    ok &= read_lines(dir + "/expect_readout.txt", lines, true);
    for (const std::string& line : lines)
        c.readout.push_back((int)std::strtol(line.c_str(), nullptr, 16));
    for (const char* name : {"params.txt", "params_alt.txt"}) {
        auto& words = name[6] == '_' ? c.params_alt : c.params;
        lines.clear();
        if (!read_lines(dir + "/" + name, lines, false))
            continue;
        for (const std::string& line : lines)
            words.push_back((uint16_t)std::strtol(line.c_str(), nullptr, 16));
        if (words.size() != reg::PARAM_WORDS) {
            verdict.fail(dir + "/" + name + " does not hold " + std::to_string(reg::PARAM_WORDS) + " words");
            ok = false;
        }
    }
    if (c.links.empty()) {
        verdict.fail(dir + " holds no crossings");
        ok = false;
    }
    return ok;
}

// Output words

static int make_word(uint64_t nine_bits) {
    int data = (int)(nine_bits & 0x1FF);
    return data | (__builtin_popcount(data) & 1) << 9;
}

static std::array<int, PAIRS> payload_words(uint64_t payload) {
    std::array<int, PAIRS> words;
    for (int p = 0; p < PAIRS; p++)
        words[p] = make_word(payload >> (9 * p));
    return words;
}

static const std::array<int, PAIRS> idle_words = payload_words(15ull << 1 | 15ull << 17);

static std::array<int, PAIRS> empty_words(int bcn) { return payload_words((uint64_t)(bcn & 7) << 33); }

// Latency marker: every tower of the 2x2 window at row 1, column 1, both layers, at 4,032
// counts (code 0xFF). The window sums to 32,256, above any seed threshold, and it is the
// only local maximum, at seed position 0. Towers at column 1 are B towers (flag set), those
// at column 2 are A towers.
static std::array<uint16_t, LINKS> marker_words() {
    std::array<uint16_t, LINKS> words{};
    for (int layer = 0; layer < 2; layer++)
        for (int row = 1; row <= 2; row++) {
            words[18 * layer + 3 * row] = (uint16_t)make_word(0x100 | 0xFF);
            words[18 * layer + 3 * row + 1] = (uint16_t)make_word(0xFF);
        }
    return words;
}

static bool plausible_word(int pair, int word) {
    if (word == idle_words[pair])
        return true;
    for (int b = 0; b < 8; b++)
        if (word == empty_words(b)[pair])
            return true;
    return false;
}

// Options

struct Options {
    BoardOptions board;
    std::vector<std::string> cases;
    std::string scenario = "cases";
    int phases = 10;
    int expect_latency = -1;
    int latency_limit = timing.latency_limit;
    double ready_us = 6000;
    double loss_us = 1500;
    double idle_after_us = 1250;
    int lock_time_us = 10;
    int ring_offset = -1;
    double settle_us = 0;
    int boundary = -1;
    bool boundary_edge = false;
    int return_time_us = 20;
    bool find_lag = false;
    bool spy_wrap = false;  // the offsets' recording is started so that its entry 200 straddles the orbit wrap
    bool rate = false;
    bool measured = false;  // rate, long: frames written invalid by measurements dropped from the expectation
    std::string drops;  // rate, long: folder for the dropped frames and the model's new expectation
    std::vector<std::pair<int, int>> extra_drops;  // rate, long: frames the model drops as well
    int window_extra = 0;  // rate, long: crossings added to every measurement window
    int busy_shift = 0;    // rate: crossings by which the busy bit's prediction is moved
    int window_start = 3445, window_len = 119;  // rate, long: crossing window checked, the registers' reset values
};

// Preset set that the geographic address selects, -1 for none
static int preset_of(int crate, int slot) {
    if (crate > 7 || slot < 2 || slot > 21)
        return -1;
    return crate / 2;
}

// Pile-up settings: enable, word level and the seven bin edges
struct Pileup {
    int enable = 1;
    int level = 0;
    std::array<int, 7> edges{};
    bool operator==(const Pileup& o) const { return enable == o.enable && level == o.level && edges == o.edges; }
    std::string text() const {
        std::string t = "enable " + std::to_string(enable) + ", level " + std::to_string(level) + ", edges";
        for (int e : edges)
            t += " " + std::to_string(e);
        return t;
    }
    // Level and bin that PU_STAT must give for a crossing with `count` words above the level
    int status(int count) const {
        int bin = 0;
        for (int e : edges)
            bin += count >= e;
        return bin << 8 | count;
    }
};

// A number as Verilog writes it: 12, 6'd12, 6'h0c, 6'b001100
static bool verilog_number(const std::string& text, int& value) {
    std::string t;
    for (char ch : text)
        if (!std::isspace((unsigned char)ch) && ch != '_')
            t += ch;
    int base = 10;
    size_t tick = t.find('\'');
    if (tick != std::string::npos) {
        size_t at = tick + 1;
        if (at < t.size() && std::tolower((unsigned char)t[at]) == 's')
            at++;
        char letter = at < t.size() ? (char)std::tolower((unsigned char)t[at]) : ' ';
        base = letter == 'd' ? 10 : letter == 'h' ? 16 : letter == 'b' ? 2 : letter == 'o' ? 8 : 0;
        t = t.substr(std::min(at + 1, t.size()));
    }
    if (!base || t.empty())
        return false;
    char* end;
    value = (int)std::strtol(t.c_str(), &end, base);
    return !*end;
}

// Reset values of the pile-up registers: enable 1, and the level and edges of the model's
// generated include. Read once; a missing file or value fails the runs that need it.
static const Pileup* pileup_reset() {
    static bool read = false;
    static bool found = false;
    static Pileup reset;
    if (read)
        return found ? &reset : nullptr;
    read = true;
    const std::string path = "rtl/trig/pileup_defaults.vh";
    std::ifstream in(path);
    std::string line;
    int seen = 0;
    while (in && std::getline(in, line)) {
        line = line.substr(0, line.find("//"));
        size_t equals = line.find('='), semicolon = line.find(';');
        if (line.find("localparam") == std::string::npos || equals == std::string::npos ||
            semicolon == std::string::npos)
            continue;
        std::string left = line.substr(0, equals);
        while (!left.empty() && std::isspace((unsigned char)left.back()))
            left.pop_back();
        size_t cut = left.find_last_not_of("ABCDEFGHIJKLMNOPQRSTUVWXYZabcdefghijklmnopqrstuvwxyz0123456789_");
        std::string name = left.substr(cut == std::string::npos ? 0 : cut + 1);
        int value = 0;
        if (!verilog_number(line.substr(equals + 1, semicolon - equals - 1), value)) {
            verdict.fail(path + ": cannot read the value of \"" + line + "\"");
            return nullptr;
        }
        if (name == "PU_LEVEL_DEFAULT") {
            reset.level = value;
            seen |= 1;
        }
        for (int e = 1; e <= 7; e++)
            if (name == "PU_EDGE" + std::to_string(e) + "_DEFAULT") {
                reset.edges[e - 1] = value;
                seen |= 1 << e;
            }
    }
    if (seen != 0xFF) {
        verdict.fail("cannot read the pile-up level and the seven edge defaults from " + path);
        return nullptr;
    }
    found = true;
    return &reset;
}

// The settings a case runs on: its own keys, and the reset values for the rest
static Pileup case_pileup(const CaseData& c, const Pileup& reset) {
    Pileup p = reset;
    if (c.config.count("pileup_enable"))
        p.enable = (int)c.config.at("pileup_enable") & 1;
    if (c.config.count("pileup_level"))
        p.level = (int)c.config.at("pileup_level");
    for (size_t e = 0; e < c.pileup_edges.size() && e < 7; e++)
        p.edges[e] = c.pileup_edges[e];
    return p;
}

static void usage() {
    std::printf(
        "usage: Vtb_top [options] CASE_DIR...\n"
        "  --scenario S        cases (default), r1 (arrival phase sweep), r2 (multiplexing on\n"
        "                      every link), r3 (cable skews and timing-in), clockloss (bunch\n"
        "                      clock lost twice), glitch (a runt, then a missing pulse),\n"
        "                      resets (each domain reset alone in mid-traffic), swap (bank\n"
        "                      swap from the first case's parameters to the second's),\n"
        "                      sequence (all cases one after another in one run, each with\n"
        "                      its own settings and parameters), long (sequence with the\n"
        "                      frames that measurements write invalid dropped from the\n"
        "                      expectation, as in rate),\n"
        "                      relock (PLL phase errors over +-12 ns and both divider start\n"
        "                      edges, each taken at a relock),\n"
        "                      relock-fixed (five relocks at PLL phase errors fixed from\n"
        "                      power-up, the array PLL 11.5 ns either side of the link PLL,\n"
        "                      both divider start edges),\n"
        "                      lag (arrival lags of 0 to 3 crossings, ARRIVAL_LAG set at\n"
        "                      timing-in), presets (mapped, unmapped and changed geographic\n"
        "                      addresses), rate (one long case with the readout measured),\n"
        "                      wrap (r3's skews with the offsets' recording at the orbit wrap),\n"
        "                      pileup-toggle (PU_STAT on steady words, then the subtraction\n"
        "                      enable written in mid-traffic at every array cycle phase),\n"
        "                      pileup-swap (the bank swapped in mid-traffic at every phase,\n"
        "                      between params.txt and params_alt.txt), vme-abandon (reads\n"
        "                      and writes given up before DTACK*), vme-release (cycles after\n"
        "                      a DTACK* that DS0* rises against before the next oscillator\n"
        "                      edge), vme-other (cycles after another slot's cycle and after\n"
        "                      cycles given up, DS0* high 5 ns and more between them),\n"
        "                      late-edge (one bunch-clock pulse moved at a time, the\n"
        "                      lock loss and relock judged), latency-phase (offsets\n"
        "                      0 to 2 with the earliest links stepped over the crossing),\n"
        "                      bit-step (latency-phase's offsets at arrival bits 0 and 11,\n"
        "                      then the links of offset 2 one and two bit times later),\n"
        "                      cut-frames (entries to state 1 in mid-traffic, the last\n"
        "                      frames judged), equal-clocks (the oscillator at the bunch\n"
        "                      clock's frequency, divider resync), clockloss-fault (the\n"
        "                      bunch clock stops, the fault and holdover judged); the\n"
        "                      last three take no case folder\n"
        "  --phases N          phase steps per crossing for r1 (default 10), and bit times for\n"
        "                      latency-phase (at most 12)\n"
        "  --seed N            random seed (default 1)\n"
        "  --expect-latency N  pin-to-pin latency that every pass must show\n"
        "  --latency-limit N   latency limit in crossings (default 20), to see the check fail\n"
        "  --osc-ppm X         oscillator offset from the bunch clock (default 50)\n"
        "  --jitter-ps X       peak link jitter (default 30)\n"
        "  --drift X           link drift in ps per us (default 2)\n"
        "  --divider-start M   early, late, random or alternate CLKDIVF start edge\n"
        "  --gearing-start M   aligned, shifted or random word phase of a gearing released with\n"
        "                      its edge clock running\n"
        "  --pll-error [I:]PS  PLL phase error, for PLL I or all (default 150)\n"
        "  --pll-lock-us X     PLL lock delay (default 3)\n"
        "  --pll-unlock-us X   LOCK falls this long after the reference stops (default 2)\n"
        "  --pll-step M        unlock (default), keep or stop: LOCK when the reference steps in\n"
        "                      phase, and with stop the outputs too until the next lock\n"
        "  --boundary B        boundary of every link: a bit time, or edge for the bunch-clock edge\n"
        "                      as the link sees it; by default six bits from its arrival bit\n"
        "                      (edge in scenario r1)\n"
        "  --settle-us X       extra wait after the links report aligned again (default 0)\n"
        "  --ring-offset N     RING_OFFSET to use; by default the timing-in rule of doc/interface.rst\n"
        "  --lock-time-us N    LOCK_TIME written at power-up, 0 to keep the reset value (default 10)\n"
        "  --return-time-us N  RETURN_TIME written at power-up, 0 to keep it (default 20)\n"
        "  --loss-us X         first clock loss (default 1500, the second is a third of it)\n"
        "  --idle-after-us X   idle frames required from this long into a loss (default 1250)\n"
        "  --ready-us X        time the board gets to become ready (default 6000)\n"
        "  --max-ms X          simulated time after which a run stops and fails (default 50)\n"
        "  --drops DIR         rate, long: folder for the list of frames written invalid and for\n"
        "                      the model's expectation with them dropped (required by both)\n"
        "  --drop-also C:L     rate, long: the model drops the frame of case line C on link L as\n"
        "                      well, to see the comparison fail\n"
        "  --window-extra N    rate, long: measurement windows taken N crossings longer, to see the\n"
        "                      window check fail\n"
        "  --busy-shift N      rate: the RO_STAT busy bit predicted N crossings later, to see\n"
        "                      its check fail\n"
        "  --crossing-window S:L  rate, long: the crossing window that no invalid frame may leave\n"
        "                      (default 3445:119, the reset values), to see that check fail\n"
        "  --trace FILE        FST trace (build with TRACE=1)\n"
        "  --coverage PREFIX   line coverage data, one file per run (build with COVER=1)\n"
        "  --verbose\n");
}

static bool parse_options(int argc, char** argv, Options& o) {
    for (int i = 1; i < argc; i++) {
        std::string a = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::printf("missing value after %s\n", a.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (a == "--scenario")
            o.scenario = value();
        else if (a == "--phases")
            o.phases = std::max(1, std::atoi(value().c_str()));
        else if (a == "--seed")
            o.board.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (a == "--expect-latency")
            o.expect_latency = std::atoi(value().c_str());
        else if (a == "--latency-limit")
            o.latency_limit = std::atoi(value().c_str());
        else if (a == "--osc-ppm")
            o.board.osc_ppm = std::atof(value().c_str());
        else if (a == "--jitter-ps")
            o.board.link_jitter = ps(std::atof(value().c_str()));
        else if (a == "--drift")
            o.board.drift_ps_per_us = std::atof(value().c_str());
        else if (a == "--divider-start")
            o.board.divider_start = value();
        else if (a == "--gearing-start")
            o.board.gearing_start = value();
        else if (a == "--pll-error") {
            std::string v = value();
            size_t colon = v.find(':');
            if (colon == std::string::npos)
                o.board.pll.phase_error = ps(std::atof(v.c_str()));
            else
                o.board.pll_phase_error[std::atoi(v.substr(0, colon).c_str())] = ps(std::atof(v.substr(colon + 1).c_str()));
        } else if (a == "--pll-lock-us")
            o.board.pll.lock_delay = ns(1000 * std::atof(value().c_str()));
        else if (a == "--pll-unlock-us")
            o.board.pll.unlock_delay = ns(1000 * std::atof(value().c_str()));
        else if (a == "--pll-step") {
            std::string v = value();
            o.board.pll.unlock_on_step = v != "keep";
            o.board.pll.stop_on_step = v == "stop";
        }
        else if (a == "--boundary") {
            std::string v = value();
            o.boundary_edge = v == "edge";
            o.boundary = o.boundary_edge ? -1 : std::atoi(v.c_str());
        }
        else if (a == "--settle-us")
            o.settle_us = std::atof(value().c_str());
        else if (a == "--ring-offset")
            o.ring_offset = std::atoi(value().c_str());
        else if (a == "--lock-time-us")
            o.lock_time_us = std::atoi(value().c_str());
        else if (a == "--return-time-us")
            o.return_time_us = std::atoi(value().c_str());
        else if (a == "--loss-us")
            o.loss_us = std::atof(value().c_str());
        else if (a == "--idle-after-us")
            o.idle_after_us = std::atof(value().c_str());
        else if (a == "--max-ms")
            o.board.time_limit = ns(1e6 * std::atof(value().c_str()));
        else if (a == "--ready-us")
            o.ready_us = std::atof(value().c_str());
        else if (a == "--drops")
            o.drops = value();
        else if (a == "--drop-also") {
            std::string v = value();
            size_t colon = v.find(':');
            if (colon == std::string::npos) {
                std::printf("--drop-also needs LINE:LINK\n");
                return false;
            }
            o.extra_drops.push_back({std::atoi(v.c_str()), std::atoi(v.substr(colon + 1).c_str())});
        } else if (a == "--window-extra")
            o.window_extra = std::atoi(value().c_str());
        else if (a == "--busy-shift")
            o.busy_shift = std::atoi(value().c_str());
        else if (a == "--crossing-window") {
            std::string v = value();
            o.window_start = std::atoi(v.c_str());
            o.window_len = v.find(':') == std::string::npos ? -1 : std::atoi(v.c_str() + v.find(':') + 1);
            if (o.window_start < 0 || o.window_start >= ORBIT || o.window_len <= 0) {
                std::printf("--crossing-window takes START:LENGTH, not %s\n", v.c_str());
                return false;
            }
        }
        else if (a == "--coverage")
            o.board.coverage = value();
        else if (a == "--trace")
            o.board.trace = value();
        else if (a == "--verbose")
            o.board.verbose = true;
        else if (a == "--help" || a == "-h") {
            usage();
            std::exit(0);
        } else if (a.size() > 1 && a[0] == '-') {
            std::printf("unknown option %s\n", a.c_str());
            usage();
            return false;
        } else
            o.cases.push_back(a);
    }
    return true;
}

// A check whose figures are printed when it passes as well
static void judge_line(bool ok, const std::string& text) {
    if (ok)
        std::printf("  pass %s\n", text.c_str());
    verdict.check(ok, text);
}

// One run: power-up, setup and timing-in, then passes of cases with disturbances between

struct LinkPlan {
    std::array<Tick, LINKS> base;
    std::string label;
};

struct Step {
    std::string kind;  // pass, clockloss, runt, missing, reset, levels, toggles, swaps
    const CaseData* kase = nullptr;
    Tick length = 0;
    int domain = 0;
    std::vector<Tick> pll_errors;  // new PLL phase errors, taken at the relock that the reset causes
    int crate = -1, slot = -1;     // address: geographic address for the next power-up
    int arrival = -1;              // late-bit: arrival bit of the moved links ahead of the step
    Tick shift = 0;                // moved-edge: the pulse later by this, earlier if negative
    int parity = 0;                // moved-edge: on an even or an odd crossing
};

struct RunResult {
    bool ran = false;
    std::vector<int> latencies;  // earliest link, one per pass
};

static std::vector<int> ring_offsets;  // read offset chosen in each run
static std::vector<int> arrival_lags;  // ARRIVAL_LAG found in each run of the lag scenario

class Run {
public:
    Run(const Options& options, const LinkPlan& plan, const std::vector<Step>& steps)
        : options(options), plan(plan), steps(steps), board(board_options(options, steps)) {}

    RunResult execute();

private:
    const Options& options;
    const LinkPlan& plan;
    std::vector<Step> steps;
    Board board;
    const CaseData* kase = nullptr;
    int64_t orbit_start = 0;
    int64_t tag_shift = 0;  // words sent in system crossing s are tagged with bunch crossing s + tag_shift
    std::array<int, LINKS> boundary{};
    bool timed_in = false;
    int pass_number = 0;
    size_t accepts_sent = 0;
    int64_t not_before = 0;
    int64_t xnum_offset = 0;  // rough xnum of harness crossing k is k + xnum_offset
    std::vector<std::pair<Tick, uint16_t>> ro_stat;  // RO_STAT read during a rate pass, at DS0* falling
    CaseData remodelled;  // a rate pass's case with the expectation for its dropped frames
    CaseData mixed;       // a pass's case with the frames of the setting each line ran on
    RunResult result;
    Tick idle_from = -1;  // a start whose frames must stay idle until traffic is enabled
    Pileup pileup;        // pile-up settings of the case
    bool on_alt = false;  // running on the other enable or bank (expect_frames_alt.txt)
    int main_bank = 0, alt_bank = 1;
    int swaps_seen_clear = 0;
    const CaseData* mixed_source = nullptr;
    int tag_errors = -1;  // TAG_ERR ahead of the first late-bit step

    // A host write in the middle of a pass that flips the case between its two expectations.
    // It is steered to land at one phase of the array cycle pattern.
    struct Change {
        int target = -1;  // phase 0 to 4, -1 for a pass without a write
        bool swap = false;
        uint32_t address = 0;
        uint16_t data = 0;
        Tick strobe = -1;  // DS0* of the write
        int phase = -1;    // where it landed
        int line = -1;     // first case line on the new setting
        Tick read_delay = 0;  // swap: from the write to the first read of ARRAY_STAT
        std::vector<std::pair<Tick, uint16_t>> status;  // ARRAY_STAT after a swap, by DS0*
    } change;

    // The preset comes with the geographic address, so a case on a preset needs no LOAD.
    // Slot 8 + preset is one that the older rule (ga_slot mod 4) maps alike.
    static BoardOptions board_options(const Options& o, const std::vector<Step>& steps) {
        BoardOptions b = o.board;
        if (!steps.empty() && steps[0].kind == "address") {
            b.ga_crate = steps[0].crate;
            b.ga_slot = steps[0].slot;
            return b;
        }
        for (const Step& step : steps)
            if (step.kase) {
                int preset = (int)step.kase->config.at("preset") % 4;
                b.ga_crate = 2 * preset + 1;
                b.ga_slot = 8 + preset;
                break;
            }
        return b;
    }
    std::string where() const {
        return (kase ? kase->name : std::string("setup")) + " " + plan.label +
               (pass_number ? " pass " + std::to_string(pass_number + 1) : "");
    }
    bool write(uint32_t address, uint16_t data) { return board.vme_write(address, data); }
    bool read(uint32_t address, uint16_t& data) { return board.vme_read(address, data); }
    int bcn_of(int64_t bunch_crossing) const {
        return (int)floor_mod(bunch_crossing - orbit_start - timing.bcr_to_zero, ORBIT);
    }
    void progress(const std::string& step) const {
        if (options.board.verbose)
            std::printf("  %9.3f us  %s\n", to_ns(board.now) / 1000, step.c_str());
    }
    bool poll(uint32_t address, uint16_t& value, std::function<bool(uint16_t)> done, double limit_us,
              const std::string& what);

    void snapshot(const char* when);
    bool power_up(const Step* address = nullptr);
    bool wait_ready();
    bool write_settings(const CaseData& c, bool first);
    bool load_shadow(const std::vector<uint16_t>& params, int source, int& shadow);
    bool swap_in(int shadow);
    bool configure(const CaseData& c, bool first);
    bool expect_idle(int crossings, const std::string& when);
    bool host_load(const Step& step);
    bool retrain();
    bool spy_capture(int start_x, std::array<int, LINKS>& entry, double limit_us);
    bool spy_at_wrap(std::array<int, LINKS>& entry);
    bool offsets_entry(std::array<int, LINKS>& entry);
    bool lag_readings(std::vector<int>& late, int& bits_wrong);
    bool set_arrival_lag();
    bool timing_in();
    bool marker_shift(int64_t& shift);
    bool calibrate();
    bool pass(bool* skipped = nullptr);
    bool marker_lead(int first_bcn, int& lead);
    bool read_pileup(Pileup& p);
    bool check_pileup_reset();
    bool write_pileup(const CaseData& c, bool first);
    void check_idle_start(Tick until);
    Tick strobe_time(Tick after, int parity) const;
    const LinkWatch::Copy* array_copy(Tick strobe) const;
    bool probe_landing(int parity, int& phase, Tick& delay);
    bool level_check();
    bool change_passes(const Step& step);
    void resolve_change(int64_t first, const std::function<std::array<int, PAIRS>(int64_t)>& got);
    void finish_change();
    void patch_readout(CaseData& c);
    void sample_busy(Tick stop);
    void check_rate(size_t from, int64_t first);
    void check_busy_bit(size_t from, int64_t first);
    bool check_measurements(int64_t first, std::vector<std::pair<int, int>>& drops);
    bool remodel(const std::vector<std::pair<int, int>>& drops);
    std::string drops_folder() const;
    bool disturb(const Step& step);
    bool moved_edge(const Step& step, Tick start, uint16_t& relocks);
    void after_relock(uint16_t relocks);
    bool late_bit(const Step& step);
    bool check_tag_errors();
    void check_phase_report();
    void background_traffic(bool on);
    void check_outputs(int64_t first, int64_t marker);
    void check_readout(size_t from);
    void check_bus();
};

bool Run::poll(uint32_t address, uint16_t& value, std::function<bool(uint16_t)> done, double limit_us,
               const std::string& what) {
    Tick deadline = board.now + ns(1000 * limit_us);
    while (board.now < deadline && !board.halted) {
        if (!read(address, value))
            return false;
        if (done(value))
            return true;
        board.run_until(board.now + ns(2000));
    }
    char text[200];
    std::snprintf(text, sizeof text, "%s: %s within %g us (word %03x reads %04x)", where().c_str(), what.c_str(),
                  limit_us, address, value);
    verdict.fail(text);
    return false;
}

// Status registers, printed with --verbose
void Run::snapshot(const char* when) {
    if (!options.board.verbose)
        return;
    static const std::pair<const char*, uint32_t> words[] = {
        {"SEQ", reg::SEQ}, {"DOMAINS", reg::DOMAINS}, {"STICKY", reg::STICKY}, {"LOSSES", reg::LOSSES},
        {"RELOCKS", reg::RELOCKS}, {"TAG_ERR", reg::TAG_ERR}, {"PARITY_ERR", reg::PARITY_ERR},
        {"ARRAY_STAT", reg::ARRAY_STAT}, {"BCR_ERR", reg::BCR_ERR}, {"PHASE_RETRIES", reg::PHASE_RETRIES},
        {"PHASE_SEEN", reg::PHASE_SEEN}};
    std::string text;
    for (const auto& w : words) {
        uint16_t value = 0;
        read(w.second, value);
        char item[40];
        std::snprintf(item, sizeof item, " %s %04x", w.first, value);
        text += item;
    }
    std::printf("  %9.3f us  %s:%s\n", to_ns(board.now) / 1000, when, text.c_str());
    text.clear();
    for (int n = 0; n < LINKS; n++) {
        uint16_t value = 0;
        read(reg::LINK_STAT(n), value);
        char item[12];
        std::snprintf(item, sizeof item, " %04x", value);
        text += item;
    }
    std::printf("             link status:%s\n", text.c_str());
}

// SYSRESET* for 1 us. A new geographic address goes on the pins while it is low.
bool Run::power_up(const Step* address) {
    Tick begin = board.now;
    board.sysreset = true;
    board.run_until(begin + ns(200));
    if (address) {
        board.options.ga_crate = address->crate;
        board.options.ga_slot = address->slot;
        board.top->ga_crate = address->crate;
        board.top->ga_slot = address->slot;
        std::printf("  %s: SYSRESET* with crate %d, slot %d\n", where().c_str(), address->crate, address->slot);
    }
    board.run_until(begin + ns(1000));
    board.sysreset = false;
    orbit_start = board.crossing() + 20;
    board.orbit_first = orbit_start;
    board.run_until(begin + ns(2000));

    // The oscillator domain comes out of reset some time after SYSRESET*, and the first read
    // is answered once it has. Acknowledge times are counted from the first answer on.
    uint16_t value = 0;
    Tick released = begin + ns(1000);
    if (!read(reg::ID, value) || value != reg::ID_VALUE) {
        verdict.fail(where() + ": board ID reads " + std::to_string(value));
        return false;
    }
    verdict.passed++;
    std::printf("  %s: first host access answered %.2f us after SYSRESET* rose\n", where().c_str(),
                to_ns(board.now - released) / 1000);
    board.vme.write_acks.clear();
    board.vme.read_acks.clear();
    board.vme.releases.clear();
    board.vme.slow.clear();
    if (options.lock_time_us > 0 && !write(reg::LOCK_TIME, (uint16_t)options.lock_time_us))
        return false;
    if (options.return_time_us > 0 && !write(reg::RETURN_TIME, (uint16_t)options.return_time_us))
        return false;
    idle_from = released;
    return wait_ready() && check_pileup_reset();
}

// Ready: sequencer running with traffic enabled, every domain up, every link aligned and trained
bool Run::wait_ready() {
    uint16_t value = 0;
    Tick start = board.now, disabled = -1;
    auto running = [&](uint16_t v) {
        if (!(v & 64))
            disabled = board.vme.strobe_time;
        return (v & 15) == reg::STATE_RUNNING && (v & 64);
    };
    if (!poll(reg::SEQ, value, running, options.ready_us, "the board becomes ready"))
        return false;
    if (idle_from >= 0)
        check_idle_start(disabled);
    idle_from = -1;
    double left = options.ready_us - to_ns(board.now - start) / 1000;
    if (!poll(reg::DOMAINS, value, [](uint16_t v) { return (v & 15) == 0; }, std::max(left, 10.0),
              "every domain comes up"))
        return false;
    for (int n = 0; n < LINKS; n++)
        if (!poll(reg::LINK_STAT(n), value, [](uint16_t v) { return v != reg::DEAD && (v & 3) == 1; },
                  std::max(left, 10.0), "link " + std::to_string(n) + " aligns and ends its training"))
            return false;
    progress("ready");
    snapshot("ready");
    return true;
}

bool Run::write_settings(const CaseData& c, bool first) {
    bool ok = write(reg::SEED_THR, (uint16_t)c.config.at("seed_threshold"));
    std::vector<int> thresholds(72, 0);
    for (const auto& th : c.thresholds)
        thresholds.at(th.first) = th.second;
    for (int t = 0; t < 72 && ok; t++)
        if (thresholds[t] || !first)
            ok = write(reg::TOWER_THR(t), (uint16_t)thresholds[t]);
    ok = ok && write(reg::SLICES, (uint16_t)c.config.at("slice_count"));
    ok = ok && write(reg::SLICE_OFF, (uint16_t)c.config.at("slice_offset"));
    ok = ok && write(reg::LATENCY, (uint16_t)c.config.at("accept_latency"));
    return ok && write_pileup(c, first) && write(reg::RO_ENABLE, 1);
}

bool Run::read_pileup(Pileup& p) {
    uint16_t words[6] = {0, 0, 0, 0, 0, 0};
    bool ok = read(reg::PILEUP, words[0]) && read(reg::PU_LEVEL, words[1]);
    for (int k = 0; k < 4 && ok; k++)
        ok = read(reg::PU_EDGES(k), words[2 + k]);
    p.enable = words[0] & 1;
    p.level = words[1] & 63;
    for (int e = 0; e < 7; e++)
        p.edges[e] = (words[2 + e / 2] >> (8 * (e % 2))) & 63;
    return ok;
}

// After power-up and SYSRESET*: the pile-up registers hold their reset values, the enable set
// and the level and edges of rtl/trig/pileup_defaults.vh
bool Run::check_pileup_reset() {
    const Pileup* reset = pileup_reset();
    Pileup got;
    uint16_t status = 0;
    bool ok = reset && read_pileup(got) && read(reg::PU_STAT, status);
    verdict.check(ok && got == *reset, where() + ": pile-up registers read " + got.text() + " after the start, reset " +
                                           (reset ? reset->text() : "unknown"));
    char text[40];
    std::snprintf(text, sizeof text, "%04x", status);
    verdict.check(ok && (status & ~0x073F) == 0 && (status & 63) <= LINKS,
                  where() + ": PU_STAT reads " + text + ", a level of 0 to 36 and a bin");
    if (reset)
        pileup = *reset;
    return ok;
}

// A case's pile-up keys. The first case after a start leaves the registers it has no key
// for at their reset values; a later one writes the reset values back.
bool Run::write_pileup(const CaseData& c, bool first) {
    const Pileup* reset = pileup_reset();
    if (!reset)
        return false;
    Pileup want = case_pileup(c, *reset);
    bool ok = true;
    if (!first || c.config.count("pileup_enable"))
        ok = write(reg::PILEUP, (uint16_t)want.enable);
    if (!first || c.config.count("pileup_level"))
        ok = ok && write(reg::PU_LEVEL, (uint16_t)want.level);
    if (!first || !c.pileup_edges.empty())
        for (int k = 0; k < 4 && ok; k++)
            ok = write(reg::PU_EDGES(k), (uint16_t)(want.edges[2 * k] | (k < 3 ? want.edges[2 * k + 1] << 8 : 0)));
    Pileup got;
    ok = ok && read_pileup(got);
    verdict.check(ok && got == want, where() + ": pile-up settings read back " + got.text() + ", for " + want.text());
    pileup = want;
    return ok;
}

// Every frame from a start (power-up, or the return of the bunch clock) up to the last read
// of SEQ that showed traffic disabled must be an idle frame
void Run::check_idle_start(Tick until) {
    if (until < idle_from) {
        verdict.fail(where() + ": SEQ never read with traffic disabled after the start, so the frames before "
                               "the enable are not known to be idle");
        return;
    }
    int idle = 0, other = 0, framing = 0;
    for (int p = 0; p < PAIRS; p++)
        for (const OutFrame& f : board.out[p].frames) {
            if (f.start < idle_from || f.start >= until)
                continue;
            if (f.ok && f.word == idle_words[p]) {
                idle++;
                continue;
            }
            (f.ok ? other : framing)++;
            if (other + framing <= 4)
                std::printf("  pair %d frame at %.3f us, before traffic is enabled: %s %03x\n", p,
                            to_ns(f.start) / 1000, f.ok ? "word" : "bad framing", f.word & 0x3FF);
        }
    char text[200];
    std::snprintf(text, sizeof text, "%s: %d idle frames, %d others and %d badly framed from %.3f to %.3f us, "
                  "before traffic is enabled", where().c_str(), idle, other, framing, to_ns(idle_from) / 1000,
                  to_ns(until) / 1000);
    verdict.check(idle > 0 && other == 0 && framing == 0, text);
    std::printf("  %s\n", text);
}

// A parameter set (staging, source 0) or a preset (source 4 to 7) into the shadow bank
bool Run::load_shadow(const std::vector<uint16_t>& params, int source, int& shadow) {
    uint16_t value = 0;
    bool ok = true;
    for (size_t w = 0; w < params.size() && ok; w++)
        ok = write(reg::STAGING((int)w), params[w]);
    ok = ok && read(reg::ARRAY_STAT, value);
    shadow = ((value >> 1) & 1) ^ 1;
    ok = ok && write(reg::LOAD, (uint16_t)(shadow << 4 | source << 5)) && read(reg::LOAD, value);
    int sequence = value & 15;
    return ok && poll(reg::ARRAY_STAT, value,
                      [&](uint16_t v) { return v != reg::DEAD && ((v >> 2) & 15) == sequence && !(v & 64); }, 500,
                      "the parameter load completes");
}

bool Run::swap_in(int shadow) {
    uint16_t value = 0;
    bool ok = write(reg::BANK, (uint16_t)shadow) &&
              poll(reg::ARRAY_STAT, value,
                   [&](uint16_t v) { return v != reg::DEAD && (v & 1) && ((v >> 1) & 1) == shadow; }, 500,
                   "the bank swap completes");
    progress("parameters in bank " + std::to_string(shadow));
    return ok;
}

bool Run::configure(const CaseData& c, bool first) {
    kase = &c;
    on_alt = false;
    if (!write_settings(c, first))
        return false;

    uint16_t value = 0;
    int preset = (int)c.config.at("preset");
    bool ok;
    if (first && c.params.empty()) {
        ok = read(reg::SEQ, value);
        char text[40];
        std::snprintf(text, sizeof text, " (SEQ reads %04x)", value);
        verdict.check(ok && (value & 0x180) == 0x80, where() + ": preset " + std::to_string(preset) +
                                                         " loaded at power-up, no unmapped address" + text);
    } else {
        // Own parameter set (or another preset) into the shadow bank, then a swap
        int shadow = 0;
        ok = load_shadow(c.params, c.params.empty() ? 4 + preset : 0, shadow) && swap_in(shadow);
    }
    if (!ok || c.params_alt.empty())
        return ok;

    // The case's second set into the bank not in use
    ok = read(reg::ARRAY_STAT, value);
    main_bank = (value >> 1) & 1;
    ok = ok && load_shadow(c.params_alt, 0, alt_bank);
    verdict.check(ok && alt_bank != main_bank, where() + ": params_alt.txt loaded into bank " +
                                                   std::to_string(alt_bank) + ", the case runs on bank " +
                                                   std::to_string(main_bank));
    return ok;
}

// Every output frame over the next crossings must be idle
bool Run::expect_idle(int crossings, const std::string& when) {
    size_t before[PAIRS];
    for (int p = 0; p < PAIRS; p++)
        before[p] = board.out[p].frames.size();
    if (!board.run_crossings(crossings))
        return false;
    int idle = 0, other = 0;
    for (int p = 0; p < PAIRS; p++)
        for (size_t i = before[p]; i < board.out[p].frames.size(); i++) {
            const OutFrame& f = board.out[p].frames[i];
            (f.ok && f.word == idle_words[p] ? idle : other)++;
        }
    verdict.check(idle > 0 && other == 0, where() + ": idle frames " + when + " (" + std::to_string(idle) +
                                              " idle, " + std::to_string(other) + " other)");
    return true;
}

// After power-up on an unmapped address: no set is loaded, SEQ bit 8 is set, and the outputs
// stay idle with traffic on the links until the host has loaded the case's preset through the
// staging memory and swapped it in. A swap to a bank never loaded must not end the idle
// frames. Step domain 0 only checks, 1 also loads.
bool Run::host_load(const Step& step) {
    const CaseData& c = *step.kase;
    kase = &c;
    uint16_t value = 0;
    bool ok = read(reg::SEQ, value);
    char text[40];
    std::snprintf(text, sizeof text, " (SEQ reads %04x)", value);
    verdict.check(ok && (value & 0x180) == 0x100,
                  where() + ": no preset loaded and SEQ bit 8 set for an unmapped address" + text);
    background_traffic(true);
    ok = ok && expect_idle(300, "before any set is loaded");
    if (ok && step.domain == 1) {
        std::vector<std::string> lines;
        std::string file = "model/params/preset" + std::to_string(c.config.at("preset")) + ".hex";
        std::vector<uint16_t> words;
        if (read_lines(file, lines, true))
            for (const std::string& line : lines)
                words.push_back((uint16_t)std::strtol(line.c_str(), nullptr, 16));
        if (words.size() != reg::PARAM_WORDS) {
            verdict.fail(file + " does not hold " + std::to_string(reg::PARAM_WORDS) + " words");
            ok = false;
        }
        // A swap to a bank that was never loaded leaves the outputs idle
        ok = ok && write_settings(c, true) && read(reg::ARRAY_STAT, value) && swap_in(((value >> 1) & 1) ^ 1) &&
             expect_idle(100, "after a swap to a bank that was never loaded");
        int shadow = 0;
        ok = ok && load_shadow(words, 0, shadow) && expect_idle(100, "after the load, before the swap") &&
             swap_in(shadow);
    }
    background_traffic(false);
    return ok;
}

// A boundary takes effect when the link next aligns, so both sides retrain after a change
bool Run::retrain() {
    uint16_t value = 0;
    bool ok = true;
    for (int side = 0; side < 2 && ok; side++)
        ok = read(reg::SIDE(side), value) && write(reg::SIDE(side), (uint16_t)(value | 0x8000));
    board.run_crossings(40);
    for (int n = 0; n < LINKS && ok; n++)
        ok = poll(reg::LINK_STAT(n), value, [](uint16_t v) { return v != reg::DEAD && (v & 3) == 1; }, 500,
                  "link " + std::to_string(n) + " aligns again after the retrain");
    board.run_until(board.now + ns(1000 * options.settle_us));
    return ok;
}

// Spy capture: entry 200 of every link, for a recording that starts when xnum reaches start_x,
// so that settings and patterns written just before have long reached the ring. The crossing
// at which the recording is seen done gives a rough xnum for the next one.
bool Run::spy_capture(int start_x, std::array<int, LINKS>& entry, double limit_us) {
    uint16_t status = 0;
    bool ok = write(reg::SPY_MODE, 0) && write(reg::START_X, (uint16_t)(start_x & 0xFFF)) &&
              write(reg::SPY_MODE, 1) &&
              poll(reg::ARRAY_STAT, status, [](uint16_t v) { return v != reg::DEAD && !(v & 128); }, 10,
                   "spy done clears when the spy is armed again") &&
              poll(reg::ARRAY_STAT, status, [](uint16_t v) { return v != reg::DEAD && (v & 128); }, limit_us,
                   "the spy memory fills");
    if (!ok)
        return false;
    xnum_offset = floor_mod(start_x + reg::SPY_ENTRIES - board.crossing(), 4096);
    for (int n = 0; n < LINKS && ok; n++) {
        uint16_t word = 0;
        ok = read(reg::SPY(n, 200), word);
        entry[n] = word & 0x3FF;
    }
    return ok && write(reg::SPY_MODE, 0);
}

// Timing-in
// Each link's boundary is put half a crossing away from its measured arrival bit. Then every
// link carries a crossing count (codes 1 to 255), the ring is read as late as it can be, and
// the spy memory takes one crossing of all links: a link that shows an older count than the
// others gets the larger offset, so that all links tag each crossing alike. Last, the ring
// read offset is set to the smallest that is safe for every link's offset and arrival bit.
// With find_lag the frames carry known bunch crossings: a frame sent in system crossing s
// carries crossing s + LAG_ONE_SHIFT, the tag shift that the board's reset ARRIVAL_LAG gives
// on the cabling of the other scenarios, whatever the cable delay.
static const int LAG_ONE_SHIFT = 0;

// Entry 200 of a recording, or entry 456 when the board numbers entry 200 within 128 crossings
// of the orbit wrap
static int entry_away_from_wrap(uint16_t spy_bcn) {
    int number = (int)floor_mod((spy_bcn & 0xFFF) + 200, ORBIT);
    return number >= 128 && number <= ORBIT - 129 ? 200 : 456;
}

// Arrival lag readings from one spy recording (interface.rst, timing-in steps 4 and 5). The
// board numbers the data of entry e as SPY_BCN + e, and the links' code c carries b mod 128 as
// c - 1. Each of 16 entries away from the orbit wrap gives the board's lateness, read as -64
// to 63, and each entry's output frame must carry (c - 1) mod 8 in bits 8 to 6 of pair 3. The
// entries start at 200, or at 456 when entry 200 lies within 128 crossings of the wrap.
bool Run::lag_readings(std::vector<int>& late, int& bits_wrong) {
    uint16_t first = 0;
    if (!read(reg::SPY_BCN, first))
        return false;
    auto number = [&](int e) { return (int)floor_mod((first & 0xFFF) + e, ORBIT); };
    auto away = [&](int e) { return number(e) >= 128 && number(e) <= ORBIT - 129; };
    int start = entry_away_from_wrap(first);
    late.clear();
    bits_wrong = 0;
    for (int e = start; e < start + 16; e++) {
        uint16_t word = 0, frame = 0;
        if (!read(reg::SPY(0, e), word) || !read(reg::SPY(LINKS + 3, e), frame))
            return false;
        int count = (word & 0xFF) - 1;
        if (away(e))
            late.push_back((int)floor_mod(number(e) - count + 64, 128) - 64);
        bits_wrong += ((frame >> 6) & 7) != (count & 7);
    }
    return true;
}

// Timing-in step 2 takes its offsets from an entry away from the wrap. The count is b mod 128
// and 3,564 is not a multiple of 128, so two links that straddle the wrap would differ by 20
// crossings too many.
bool Run::offsets_entry(std::array<int, LINKS>& entry) {
    uint16_t first = 0;
    if (!read(reg::SPY_BCN, first))
        return false;
    int e = entry_away_from_wrap(first);
    for (int n = 0; n < LINKS && e != 200; n++) {
        uint16_t word = 0;
        if (!read(reg::SPY(n, e), word))
            return false;
        entry[n] = word & 0x3FF;
    }
    progress("offsets from spy entry " + std::to_string(e));
    return true;
}

// Recording at the wrap. The first recording gives the board's number of its entry 0 and how
// many crossings the newest link's count lies behind the board's number, away from the wrap.
// A second recording is then started where its entry 200 holds crossing 0 on the newest links
// and 3,563 on those one crossing older, and both are checked before its offsets are used.
bool Run::spy_at_wrap(std::array<int, LINKS>& entry) {
    uint16_t first = 0;
    if (!read(reg::SPY_BCN, first))
        return false;
    int e = entry_away_from_wrap(first);
    std::array<int, LINKS> count;
    int newest = -1000;
    for (int n = 0; n < LINKS; n++) {
        uint16_t word = 0;
        if (!read(reg::SPY(n, e), word))
            return false;
        count[n] = (word & 0xFF) - 1;
        newest = std::max(newest, (int)floor_mod(count[n] - count[0] + 64, 128) - 64);
    }
    int late = (int)floor_mod(floor_mod((first & 0xFFF) + e, ORBIT) - (count[0] + newest) + 64, 128) - 64;

    // Crossings from the first recording's start (xnum 0) to the second's, at least 300 on
    // from now by the rough xnum
    int64_t elapsed = floor_mod(board.crossing() + xnum_offset, 4096) + 300;
    int64_t delta = elapsed + floor_mod(late - (first & 0xFFF) - 200 - elapsed, ORBIT);
    uint16_t second = 0;
    bool ok = spy_capture((int)floor_mod(delta, 4096), entry, 200) && read(reg::SPY_BCN, second);
    bool zero = false, wrapped = false;
    for (int n = 0; n < LINKS; n++) {
        zero = zero || entry[n] == make_word(1);
        wrapped = wrapped || entry[n] == make_word(1 + (ORBIT - 1) % 128);
    }
    char text[160];
    std::snprintf(text, sizeof text, "%s: entry 200 of the offsets' recording straddles the orbit wrap (SPY_BCN %d, expected %d)",
                  where().c_str(), second & 0xFFF, (int)floor_mod((first & 0xFFF) + delta, ORBIT));
    verdict.check(ok && (second & 0xFFF) == floor_mod((first & 0xFFF) + delta, ORBIT) && zero && wrapped, text);
    return ok;
}

// ARRIVAL_LAG becomes its value plus the lateness of the first entry away from the wrap, and
// a third recording must show none on any entry. Lag L of the scenario must give L.
bool Run::set_arrival_lag() {
    uint16_t value = 0;
    std::vector<int> late;
    int bits_wrong = 0;
    bool ok = read(reg::ARRIVAL_LAG, value) && lag_readings(late, bits_wrong);
    verdict.check(ok && value == 1, where() + ": ARRIVAL_LAG reads its reset value 1 (reads " +
                                        std::to_string(value) + ")");
    if (ok && late.empty()) {
        verdict.fail(where() + ": every spy entry read lies at the orbit wrap");
        return false;
    }
    int lag = (value & 63) + (ok ? late[0] : 0);
    std::printf("  %s: board's crossings %d late at ARRIVAL_LAG %d, arrival lag %d\n", where().c_str(),
                ok ? late[0] : 0, value & 63, lag);
    arrival_lags.push_back(lag);
    verdict.check(lag >= 0 && lag <= 63, where() + ": arrival lag " + std::to_string(lag) + " within 0 to 63");
    ok = ok && write(reg::ARRIVAL_LAG, (uint16_t)(lag & 63)) && read(reg::ARRIVAL_LAG, value);
    verdict.check(ok && value == (lag & 63), where() + ": ARRIVAL_LAG reads back " + std::to_string(lag & 63) +
                                                 " (reads " + std::to_string(value) + ")");
    std::array<int, LINKS> entry;
    ok = ok && board.run_crossings(60) &&
         spy_capture((int)floor_mod(board.crossing() + xnum_offset + 200, 4096), entry, 200) &&
         lag_readings(late, bits_wrong);
    int off = (int)std::count_if(late.begin(), late.end(), [](int d) { return d != 0; });
    verdict.check(ok && !late.empty() && off == 0, where() + ": a recording after ARRIVAL_LAG is set shows " +
                                                       std::to_string(off) + " of " + std::to_string(late.size()) +
                                                       " entries late or early");
    verdict.check(ok && bits_wrong == 0, where() + ": " + std::to_string(bits_wrong) +
                                             " of 16 spy entries with output bcn bits other than the links' count");
    return ok;
}

bool Run::timing_in() {
    uint16_t status = 0;
    bool ok = true;
    std::array<int, LINKS> arrival;
    for (int n = 0; n < LINKS && ok; n++) {
        ok = read(reg::LINK_STAT(n), status);
        arrival[n] = (status >> 3) & 15;
    }

    // With the edge rule every boundary sits on the bunch-clock edge as the link sees it: the
    // arrival bit less the start bit's time after the edge at the pin, in bit times, the
    // median over the links.
    int edge = 0;
    if (options.boundary_edge) {
        std::vector<double> positions;
        for (int n = 0; n < LINKS; n++) {
            double after = (double)floor_mod(board.links.arrival(n, board.crossing()), CROSSING) / BIT_TIME;
            positions.push_back(std::fmod(arrival[n] - after + 24.0, 12.0));
        }
        std::sort(positions.begin(), positions.end());
        edge = (int)std::lround(positions[LINKS / 2]) % 12;
        progress("bunch-clock edge at link bit " + std::to_string(edge));
    }
    for (int n = 0; n < LINKS && ok; n++) {
        boundary[n] = options.boundary_edge ? edge : options.boundary >= 0 ? options.boundary : (arrival[n] + 6) % 12;
        ok = write(reg::LINK(n), (uint16_t)(1 | boundary[n] << 1));
    }
    if (!ok)
        return false;
    ok = ok && retrain();
    // The crossing count: with find_lag the code of interface.rst's timing-in, 1 + (b mod 128)
    // for bunch crossing b, and otherwise 1 + (s mod 255) for system crossing s
    int modulus = options.find_lag ? 128 : 255;
    if (options.find_lag)
        board.links.pattern = [this](int, int64_t crossing) { return make_word(1 + bcn_of(crossing + LAG_ONE_SHIFT) % 128); };
    else
        board.links.pattern = [](int, int64_t crossing) { return make_word((uint64_t)floor_mod(crossing, 255) + 1); };
    std::array<int, LINKS> entry;
    ok = write(reg::RING_OFFSET, 7) && board.run_crossings(40) &&
         spy_capture(0, entry, 1000.0 * (4096 + 2 * reg::SPY_ENTRIES) * 25 / 1e6 + 20) &&
         (!options.spy_wrap || spy_at_wrap(entry)) && offsets_entry(entry);
    if (!ok) {
        board.links.pattern = nullptr;
        return false;
    }

    std::array<int, LINKS> count, ahead;
    int most = -1000;
    for (int n = 0; n < LINKS; n++) {
        count[n] = (entry[n] & 0xFF) - 1;
        char text[40];
        std::snprintf(text, sizeof text, " (entry reads %03x)", entry[n]);
        verdict.check(entry[n] == make_word(count[n] + 1) && count[n] >= 0,
                      where() + ": spy memory holds the crossing count of link " + std::to_string(n) + text);
        if (options.board.verbose && n < 2)
            std::printf("  spy link %d: entry 200 reads %03x\n", n, entry[n]);
    }
    for (int n = 0; n < LINKS; n++) {
        ahead[n] = (int)floor_mod(count[n] - count[0] + modulus / 2, modulus) - modulus / 2;
        most = std::max(most, ahead[n]);
    }
    // Ring read offset: the given one, or the timing-in rule of doc/interface.rst, 4 plus the
    // link's offset, or 5 plus it for a link whose start bit lies 11 bits or more into the
    // window of its frame's write (complete a crossing later now or after two bits of
    // drift), the largest over the links; every link's count must then come through in the
    // same slot
    std::string offsets;
    int needed = 0;
    for (int n = 0; n < LINKS && ok; n++) {
        int offset = most - ahead[n];
        verdict.check(offset >= 0 && offset <= 3, where() + ": link " + std::to_string(n) + " needs offset " +
                                                      std::to_string(offset) + ", within 0 to 3");
        offsets += " " + std::to_string(offset);
        bool late = arrival[n] + (arrival[n] < boundary[n] ? 12 : 0) >= 11;
        needed = std::max(needed, offset + (late ? 5 : 4));
        ok = write(reg::LINK(n), (uint16_t)(1 | boundary[n] << 1 | (offset & 3) << 5));
    }
    progress("offsets" + offsets);

    int chosen = options.ring_offset >= 0 ? options.ring_offset : needed;
    ok = ok && write(reg::RING_OFFSET, (uint16_t)chosen) && board.run_crossings(60) &&
         spy_capture((int)floor_mod(board.crossing() + xnum_offset + 200, 4096), entry, 200);
    for (int n = 0; n < LINKS && ok; n++)
        if (entry[n] != entry[0] || entry[n] == 0) {
            chosen = -1;
            break;
        }
    if (ok && chosen < 0)
        verdict.fail(where() + ": no ring read offset brings every link");
    ok = ok && chosen >= 0 && (!options.find_lag || set_arrival_lag());
    board.links.pattern = nullptr;
    if (!ok)
        return false;
    ring_offsets.push_back(chosen);
    std::printf("  %s: ring read offset %d\n", where().c_str(), chosen);
    ok = write(reg::RING_OFFSET, (uint16_t)chosen);
    board.run_crossings(60);

    // The board keeps the PLL phases of this lock as the figure for its relock check
    ok = ok && write(reg::PHASE_SEEN, 0);
    snapshot("timed in");
    return ok;
}

// The tag of the earliest links is their arrival crossing, give or take a crossing of the
// boundary. The crossing number that the output frame of a marker carries picks the one
// tag shift (of eight around it) that the board uses.
bool Run::marker_shift(int64_t& shift_found) {
    int64_t marker = board.crossing() + 20;
    board.links.words[marker] = marker_words();
    int64_t pin = INT64_MAX;
    for (int n = 0; n < LINKS; n++)
        pin = std::min(pin, board.links.pin_crossing(n, marker));
    board.run_until(board.crossing_start(pin + options.latency_limit + 10));
    board.links.words.clear();
    for (int64_t k = pin; k <= pin + options.latency_limit + 8; k++) {
        std::array<int, PAIRS> got{-1, -1, -1, -1};
        for (int p = 0; p < PAIRS; p++)
            for (auto it = board.out[p].frames.rbegin(); it != board.out[p].frames.rend(); ++it)
                if (board.crossing_at(it->start) == k) {
                    got[p] = it->ok ? it->word : -1;
                    break;
                }
        if (got[0] < 0 || (got[0] & 0x1F) != 1 || got[3] < 0)
            continue;
        int bits = (got[3] >> 6) & 7;
        for (int64_t shift = pin - marker - 3; shift <= pin - marker + 4; shift++)
            if ((bcn_of(marker + shift) & 7) == bits)
                shift_found = shift;
        std::printf("  %s: calibration marker out after %lld crossings, tag shift %lld\n", where().c_str(),
                    (long long)(k - pin), (long long)shift_found);
        return true;
    }
    verdict.fail(where() + ": calibration marker never reached the outputs");
    return false;
}

// With find_lag the marker is a check of ARRIVAL_LAG: its output frame must carry the known
// bunch crossing, and the passes are judged against the known crossings, not against what
// the board reports.
bool Run::calibrate() {
    if (!marker_shift(tag_shift))
        return false;
    if (!options.find_lag)
        return true;
    verdict.check(tag_shift == LAG_ONE_SHIFT, where() + ": tag shift " + std::to_string(tag_shift) +
                                                  " with ARRIVAL_LAG set, expected " + std::to_string(LAG_ONE_SHIFT));
    tag_shift = LAG_ONE_SHIFT;
    return true;
}

void Run::check_outputs(int64_t first, int64_t marker) {
    // Output frames by crossing of their start bit
    std::map<int64_t, std::array<int, PAIRS>> seen;
    for (int p = 0; p < PAIRS; p++)
        for (const OutFrame& f : board.out[p].frames) {
            auto it = seen.emplace(board.crossing_at(f.start), std::array<int, PAIRS>{-1, -1, -1, -1}).first;
            it->second[p] = f.ok ? f.word : -2;
        }

    // Latency from the marker: the first frame after it with candidate 0 valid at position 0
    int64_t marker_pin = INT64_MAX, marker_last = INT64_MIN;
    for (int n = 0; n < LINKS; n++) {
        marker_pin = std::min(marker_pin, board.links.pin_crossing(n, marker));
        marker_last = std::max(marker_last, board.links.pin_crossing(n, marker));
    }
    int64_t marker_out = -1;
    for (auto it = seen.upper_bound(marker_pin); it != seen.end(); ++it)
        if (it->second[0] >= 0 && (it->second[0] & 0x1F) == 1) {
            marker_out = it->first;
            break;
        }
    if (options.board.verbose)
        for (int64_t k = marker_pin; k < marker_pin + 40; k++) {
            auto it = seen.find(k);
            if (it != seen.end())
                std::printf("  output %lld (marker + %lld): %03x %03x %03x %03x\n", (long long)k, (long long)(k - marker_pin),
                            it->second[0] & 0x3FF, it->second[1] & 0x3FF, it->second[2] & 0x3FF, it->second[3] & 0x3FF);
        }
    if (marker_out < 0) {
        verdict.fail(where() + ": latency marker never reached the outputs");
        return;
    }
    int64_t latency = marker_out - marker_pin;
    result.latencies.push_back((int)latency);
    verdict.check(latency <= options.latency_limit, where() + ": latency " + std::to_string(latency) +
                                                        " within the limit of " +
                                                        std::to_string(options.latency_limit) + " crossings");
    std::printf("  %s: latency %lld crossings from the earliest link, %lld from the latest\n", where().c_str(),
                (long long)latency, (long long)(marker_out - marker_last));

    // Idle frames until the data path first runs
    if (pass_number == 0) {
        int64_t data_start = INT64_MAX;
        for (const auto& entry : seen)
            if (entry.second != idle_words &&
                std::all_of(entry.second.begin(), entry.second.end(), [](int w) { return w >= 0; })) {
                data_start = entry.first;
                break;
            }
        int idle_bad = 0;
        for (const auto& entry : seen)
            if (entry.first < data_start)
                for (int p = 0; p < PAIRS; p++)
                    if (entry.second[p] != -1 && entry.second[p] != idle_words[p] && idle_bad++ < 4)
                        std::printf("  pair %d frame at %.3f us before the data path runs: %s %03x\n", p,
                                    to_ns(board.crossing_start(entry.first)) / 1000,
                                    entry.second[p] == -2 ? "bad framing" : "word", entry.second[p] & 0x3FF);
        verdict.check(idle_bad == 0, where() + ": " + std::to_string(idle_bad) +
                                         " frames other than idle before the data path runs");
    }

    if (change.strobe >= 0 && kase == &mixed)
        resolve_change(first, [&](int64_t s) {
            int64_t pin = INT64_MAX;
            for (int n = 0; n < LINKS; n++)
                pin = std::min(pin, board.links.pin_crossing(n, s));
            auto it = seen.find(pin + latency);
            return it == seen.end() ? std::array<int, PAIRS>{-1, -1, -1, -1} : it->second;
        });

    // Every crossing from the marker on: empty, the case's own frames, empty again
    int mismatches = 0;
    int64_t last = first + (int64_t)kase->frames.size() + 20;
    for (int64_t s = marker + 3; s < last; s++) {
        int64_t pin = INT64_MAX;
        for (int n = 0; n < LINKS; n++)
            pin = std::min(pin, board.links.pin_crossing(n, s));
        int64_t k = pin + latency;
        std::array<int, PAIRS> want;
        int64_t c = s - first;
        if (c >= 0 && c < (int64_t)kase->frames.size())
            for (int p = 0; p < PAIRS; p++)
                want[p] = kase->frames[c][p];
        else
            want = empty_words(bcn_of(s + tag_shift));
        auto it = seen.find(k);
        std::array<int, PAIRS> got = it == seen.end() ? std::array<int, PAIRS>{-1, -1, -1, -1} : it->second;
        if (got == want) {
            verdict.passed++;
            continue;
        }
        if (mismatches++ < 8) {
            char text[240];
            std::snprintf(text, sizeof text,
                          "%s: output crossing %lld (case line %lld) is %03x %03x %03x %03x, expected %03x %03x %03x %03x",
                          where().c_str(), (long long)k, (long long)c, got[0] & 0xFFF, got[1] & 0xFFF,
                          got[2] & 0xFFF, got[3] & 0xFFF, want[0], want[1], want[2], want[3]);
            verdict.fail(text);
        } else {
            verdict.failed++;
        }
    }
    if (mismatches)
        std::printf("  %s: %d output crossings differ\n", where().c_str(), mismatches);
    int framing = 0;
    for (int p = 0; p < PAIRS; p++)
        for (Tick t : board.out[p].framing_errors)
            framing += t >= board.crossing_start(marker) && t < board.crossing_start(last + latency + 4);
    verdict.check(framing == 0, where() + ": " + std::to_string(framing) + " output framing errors");
}

// The case numbers its accepts from 0. A later pass expects them to go on from the accepts
// already taken, unless a reset of the bunch domain restarted them.
void Run::check_readout(size_t from) {
    std::vector<int> want = kase->readout;
    for (size_t i = 0; i + 1 < want.size();) {
        if ((want[i] >> 16) != 0xA)
            break;
        want[i + 1] = (want[i + 1] + (int)accepts_sent) & 0xFFFFF;
        i += 3 + 20 * ((want[i] >> 13) & 7);
    }
    size_t got = board.readout.size() - from;
    int bad = 0;
    for (size_t i = 0; i < std::min(got, want.size()); i++)
        if (board.readout[from + i].frame != want[i] && bad++ < 5) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: readout frame %zu is %05x, expected %05x", where().c_str(), i,
                          board.readout[from + i].frame, want[i]);
            verdict.fail(text);
        }
    if (bad && options.board.verbose)
        for (size_t i = 0; i < std::min(got, want.size()); i++)
            std::printf("  readout %3zu: %05x %05x%s\n", i, board.readout[from + i].frame, want[i],
                        board.readout[from + i].frame != want[i] ? "  differs" : "");
    verdict.check(bad == 0, where() + ": " + std::to_string(bad) + " readout frames differ");
    verdict.check(got == want.size(), where() + ": " + std::to_string(got) + " readout frames, expected " +
                                          std::to_string(want.size()));
}

// One pass of the case: the first crossing is the first one whose tag carries the case's first
// bunch number, at least 60 crossings ahead, and the latency marker goes 30 crossings before it
// or further back (marker_lead).
//
// A pass with a change first probes where writes land, ahead of the marker. When neither
// oscillator cycle parity lands at the target phase, it is skipped, and the next try comes an
// orbit later, when the oscillator has moved against the array clock.
bool Run::pass(bool* skipped) {
    bool changing = change.target >= 0;
    int lead = 30;
    if (!marker_lead((int)kase->config.at("first_bcn"), lead))
        return false;
    int64_t first = std::max(board.crossing() + (changing ? 200 : 60) + lead - 30, not_before + lead);
    while (bcn_of(first + tag_shift) != kase->config.at("first_bcn"))
        first++;

    // The marker goes into the stream now, because a long lead can put it ahead of the
    // probes of a pass with a change
    int64_t marker = first - lead;
    board.links.words[marker] = marker_words();
    int parity = -1;
    Tick delay = 0;
    if (changing) {
        board.run_until(board.crossing_start(first - 180));
        for (int p = 0; p < 2 && parity < 0; p++) {
            int phase = -1;
            Tick d = 0;
            if (!probe_landing(p, phase, d))
                return false;
            if (phase == change.target) {
                parity = p;
                delay = d;
            }
        }
        if (parity < 0) {
            *skipped = true;
            not_before = first - 29;
            board.links.words.clear();
            return true;
        }
    }
    board.run_until(board.crossing_start(std::min(first - 50, marker - 20)));
    progress("pass of " + kase->name);
    for (size_t c = 0; c < kase->links.size(); c++)
        board.links.words[first + (int64_t)c] = kase->links[c];
    int latency = (int)kase->config.at("accept_latency");
    for (int c : kase->accepts)
        board.l1a_crossings.insert(first + c + tag_shift + latency + timing.l1a_extra);
    size_t readout_from = board.readout.size();

    int64_t end = first + (int64_t)kase->links.size() + 60 + 110 * std::min((int64_t)kase->accepts.size(), (int64_t)48) +
                  latency;
    if (changing) {
        // The write lands as the middle of the case reaches the seed stage, about five
        // crossings after its earliest link's pin
        int64_t middle = first + (int64_t)kase->links.size() / 2, pin = INT64_MAX;
        for (int n = 0; n < LINKS; n++)
            pin = std::min(pin, board.links.pin_crossing(n, middle));
        change.strobe = strobe_time(board.crossing_start(pin + 5) - delay, parity);
        if (!board.vme_write_at(change.strobe, change.address, change.data))
            return false;
        if (change.swap)
            board.run_until(board.now + change.read_delay);
        for (Tick stop = board.now + ns(2000); change.swap && board.now < stop;) {
            uint16_t value = 0;
            if (!read(reg::ARRAY_STAT, value))
                return false;
            change.status.push_back({board.vme.strobe_time, value});
        }
    }
    if (options.measured) {
        watch.clear();
        watch.clock = &board.now;
        watch.recording = true;
        if (options.rate)
            sample_busy(board.crossing_start(end));
        else
            board.run_until(board.crossing_start(end));
        watch.recording = false;
    } else {
        board.run_until(board.crossing_start(end));
    }
    if (board.halted)
        return false;
    const CaseData* own = kase;
    if (options.measured) {
        // The outputs are compared even when the window check fails, so that a run shows
        // everything that differs. A model that cannot run ends the pass as failed.
        std::vector<std::pair<int, int>> drops;
        check_measurements(first, drops);
        if (!remodel(drops))
            return false;
        kase = &remodelled;
    } else if (!kase->frames_alt.empty()) {
        mixed = *kase;
        mixed_source = own;
        if (on_alt)
            mixed.frames = own->frames_alt;
        kase = &mixed;
    }
    check_outputs(first, marker);
    if (kase == &mixed)
        patch_readout(mixed);
    if (options.rate) {
        check_rate(readout_from, first);
        check_busy_bit(readout_from, first);
    } else
        check_readout(readout_from);
    kase = own;
    if (changing)
        finish_change();
    accepts_sent += kase->accepts.size();
    board.links.words.clear();
    return true;
}

// Crossings from the latency marker to the case. A measurement writes invalid only frames
// of crossings in its side's crossing window (interface.rst), so the marker goes back from
// 30 crossings until neither it nor the crossing after it, which holds its B towers, lies in
// the window of either side as the board has it. With WINDOW_LEN 0 a measurement may fall
// in any crossing, and the marker stays at 30.
bool Run::marker_lead(int first_bcn, int& lead) {
    std::vector<std::pair<int, int>> windows;
    for (int side = 0; side < 2; side++) {
        uint16_t start = 0, length = 0;
        if (!read(reg::WINDOW_START(side), start) || !read(reg::WINDOW_LEN(side), length))
            return false;
        start &= 0xFFF;
        length &= 0xFFF;
        if (length)
            windows.push_back({start > ORBIT - 1 ? start - ORBIT : start, std::min<int>(length, 3500)});
    }
    auto inside = [&](int64_t crossing) {
        for (const auto& w : windows)
            if (floor_mod(crossing - w.first, ORBIT) < w.second)
                return true;
        return false;
    };
    for (lead = 30; lead < 30 + ORBIT; lead++)
        if (!inside(first_bcn - lead) && !inside(first_bcn - lead + 1))
            return true;
    verdict.fail(where() + ": no crossing for the latency marker outside the crossing windows");
    return false;
}

// The readout of a case with every slice's output words taken from the frames the pass
// expects for its crossing
void Run::patch_readout(CaseData& c) {
    int lines = (int)c.frames.size(), first_bcn = (int)c.config.at("first_bcn");
    int offset = (int)c.config.at("slice_offset");
    for (size_t i = 0; i + 2 < c.readout.size();) {
        int head = c.readout[i];
        if ((head >> 16) != 0xA)
            break;
        int slices = (head >> 13) & 7;
        int accepted = (int)floor_mod((head & 0xFFF) - first_bcn, ORBIT);
        for (int k = 0; k < slices; k++) {
            int line = accepted - std::min(offset, slices - 1) + k;
            size_t at = i + 2 + 20 * k;
            if (line < 0 || line >= lines || at + 19 >= c.readout.size())
                continue;
            const auto& f = c.frames[line];
            c.readout[at + 18] = f[1] << 10 | f[0];
            c.readout[at + 19] = f[3] << 10 | f[2];
        }
        i += 3 + 20 * slices;
    }
}

// DS0* a quarter cycle after an oscillator edge, in a cycle of the given parity. Writes whose
// strobes lie an even number of cycles apart (50 ns, five array cycles) land at the same phase
// of the array cycle pattern, give or take the oscillator's slow drift.
Tick Run::strobe_time(Tick after, int parity) const {
    const Oscillator& osc = board.osc;
    double period = 2 * osc.half_period;
    int64_t m = (int64_t)std::ceil((after - osc.phase - osc.half_period / 2) / period);
    if (floor_mod(m, 2) != parity)
        m++;
    return std::llround(osc.phase + m * period + osc.half_period / 2);
}

// The first copy of the array settings that arrived after a strobe
const LinkWatch::Copy* Run::array_copy(Tick strobe) const {
    const LinkWatch::Settings* settings = watch.settings_named(".u_set_a.");
    if (!settings)
        return nullptr;
    for (const auto& copy : settings->copies)
        if (copy.arrived >= strobe)
            return &copy;
    return nullptr;
}

// A write of the seed threshold with the value it holds, to see where a write of this parity
// lands now
bool Run::probe_landing(int parity, int& phase, Tick& delay) {
    Tick strobe = strobe_time(board.now + board.vme.setup + ns(20), parity);
    if (!board.vme_write_at(strobe, reg::SEED_THR, (uint16_t)kase->config.at("seed_threshold")))
        return false;
    board.run_until(board.now + ns(500));
    const LinkWatch::Copy* copy = array_copy(strobe);
    if (!copy) {
        verdict.fail(where() + ": a write of the seed threshold never reached the array settings copy "
                               "(is cfg_watch.v bound?)");
        return false;
    }
    phase = copy->phase;
    delay = copy->arrived - strobe;
    return true;
}

// A pass with a host write in its middle: each case line must give the frames of the old or
// of the new setting, the old up to one line and the new from there on. That line must be
// one that reaches the seed stage after the write, and the last on the old setting one that
// reaches it no later than 1 us after, the time that the specification gives a setting to
// arrive. The frames of the pass then follow that line.
void Run::resolve_change(int64_t first, const std::function<std::array<int, PAIRS>(int64_t)>& got) {
    const CaseData& own = *mixed_source;
    const auto& before = on_alt ? own.frames_alt : own.frames;
    const auto& after = on_alt ? own.frames : own.frames_alt;
    int lines = (int)before.size(), last_old = -1, first_new = lines, late_old = 0, alike = 0;
    for (int c = 0; c < lines; c++) {
        std::array<int, PAIRS> g = got(first + c);
        bool old_frame = true, new_frame = true;
        for (int p = 0; p < PAIRS; p++) {
            old_frame &= g[p] == before[c][p];
            new_frame &= g[p] == after[c][p];
        }
        alike += old_frame && new_frame;
        if (old_frame && !new_frame) {
            last_old = c;
            late_old += first_new < lines;
        } else if (new_frame && !old_frame)
            first_new = std::min(first_new, c);
    }
    auto pin = [&](int c, bool latest) {
        int64_t k = latest ? INT64_MIN : INT64_MAX;
        for (int n = 0; n < LINKS; n++)
            k = latest ? std::max(k, board.links.pin_crossing(n, first + c))
                       : std::min(k, board.links.pin_crossing(n, first + c));
        return k;
    };
    char what[120];
    std::snprintf(what, sizeof what, "%s: %s written at %.3f us", where().c_str(),
                  change.swap ? "bank swap" : "enable", to_ns(change.strobe) / 1000);
    verdict.check(last_old >= 0 && first_new < lines, std::string(what) + ": case lines on the old setting (last " +
                                                          std::to_string(last_old) + ") and on the new (first " +
                                                          std::to_string(first_new) + ")");
    verdict.check(late_old == 0, std::string(what) + ": " + std::to_string(late_old) +
                                     " lines on the old setting after the first on the new");
    verdict.check(first_new == lines || board.crossing_start(pin(first_new, true) + 7) >= change.strobe,
                  std::string(what) + ": the first line on the new setting reaches the seed stage after the write");
    verdict.check(last_old < 0 || board.crossing_start(pin(last_old, false) + 4) <= change.strobe + ns(1000),
                  std::string(what) + ": the last line on the old setting reaches the seed stage within 1 us");
    change.line = first_new < lines ? first_new : last_old + 1;
    for (int c = 0; c < lines; c++)
        mixed.frames[c] = c < change.line ? before[c] : after[c];
    std::printf("  %s: new setting from case line %d (old up to %d, %d of %d lines alike on both)\n", what,
                change.line, last_old, alike, lines);
}

// Where the write landed, and the registers after it. After a swap, swap done (ARRAY_STAT
// bit 0) and the bank in use (bit 1) must go from the old bank done, through clear, to the new
// bank done, and be done on the new bank 2 us after the write. A read can miss the clear
// interval, so the scenario requires it seen in one swap at least; the first read after each
// swap comes a little later than after the one before.
void Run::finish_change() {
    const LinkWatch::Copy* copy = array_copy(change.strobe);
    change.phase = copy ? copy->phase : -1;
    char text[200];
    std::snprintf(text, sizeof text, "%s: the write reaches the array settings at phase %d, %.0f ns after DS0*, and is "
                  "taken at phase %d", where().c_str(), change.phase, copy ? to_ns(copy->arrived - change.strobe) : -1.0,
                  copy ? copy->taken_phase : -1);
    verdict.check(copy && change.phase >= 0 && copy->taken >= 0, text);
    std::printf("  %s\n", text);

    uint16_t value = 0;
    if (change.swap) {
        int new_bank = change.data & 1, rank = 0, disorder = 0, clear = 0;
        std::string reads;
        for (const auto& read : change.status) {
            bool done = read.second & 1, dead = read.second == reg::DEAD;
            int now = dead ? 3 : !done ? 1 : ((read.second >> 1) & 1) == new_bank ? 2 : 0;
            disorder += now < rank || dead;
            rank = std::max(rank, now);
            clear += now == 1;
            std::snprintf(text, sizeof text, " %.0f:%x", to_ns(read.first - change.strobe), read.second & 3);
            reads += text;
        }
        bool ends_done = !change.status.empty() && rank == 2;
        std::snprintf(text, sizeof text, "%s: ARRAY_STAT after the swap to bank %d (ns after the write, bits 1:0):",
                      where().c_str(), new_bank);
        std::printf("  %s%s, %s\n", text, reads.c_str(), clear ? "swap done seen clear" : "swap done never read clear");
        verdict.check(!disorder && ends_done, std::string(text) + reads + ": old bank done, then clear, then new bank done");
        swaps_seen_clear += clear > 0;
    } else {
        verdict.check(read(reg::PILEUP, value) && (value & 1) == (change.data & 1),
                      where() + ": PILEUP reads back " + std::to_string(value & 1));
    }
    on_alt = !on_alt;
}

// PU_STAT against steady link words. For each count in 0, 36 and every edge and one below
// it, that many links carry codes above the word level (just above, or with scale bits that
// a 6-bit level never reaches, with and without the multiplexing flag), and the others carry
// the level itself, half of it or a code above it with a parity error.
bool Run::level_check() {
    Pileup p;
    if (!read_pileup(p))
        return false;
    std::set<int> counts = {0, LINKS};
    for (int e : p.edges)
        for (int c : {e - 1, e})
            if (c >= 0 && c <= LINKS)
                counts.insert(c);
    std::array<int, LINKS> order;
    for (int n = 0; n < LINKS; n++)
        order[n] = n;
    for (int n = LINKS - 1; n > 0; n--)
        std::swap(order[n], order[mix_hash(options.board.seed, n, 0x9u) % (uint64_t)(n + 1)]);
    const int above[] = {p.level + 1, 0x40, 0x80 | p.level, 0xFF};
    const int below[] = {p.level, p.level / 2};
    int wrong = 0;
    for (int count : counts) {
        std::array<int, LINKS> words;
        for (int r = 0; r < LINKS; r++) {
            int& word = words[order[r]];
            if (r < count)
                word = make_word((r & 1) << 8 | above[r % 4]);
            else
                word = r % 3 == 2 ? make_word(0xFF) ^ 0x200 : make_word(below[r % 3]);
        }
        board.links.pattern = [words](int link, int64_t) { return words[link]; };
        uint16_t value = 0;
        if (!board.run_crossings(40) || !read(reg::PU_STAT, value))
            return false;
        if ((value & 0x073F) != p.status(count) && wrong++ < 5) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: PU_STAT reads %04x with %d links above level %d, expected %04x",
                          where().c_str(), value, count, p.level, p.status(count));
            verdict.fail(text);
        }
    }
    board.links.pattern = nullptr;
    board.run_crossings(40);
    verdict.check(wrong == 0, where() + ": PU_STAT gives level and bin for " + std::to_string(counts.size()) +
                                  " steady link patterns (" + std::to_string(wrong) + " wrong), " + p.text());
    return true;
}

// Passes of the case, each with a write in its middle that flips between the case's two
// expectations, the enable (toggles) or the bank (swaps). The writes are steered to land at
// each phase of the array cycle pattern going each way, the lowest phase not yet covered in
// the direction of the next write first.
bool Run::change_passes(const Step& step) {
    bool swap = step.kind == "swaps";
    if (kase->frames_alt.empty() || (swap && kase->params_alt.empty())) {
        verdict.fail(where() + ": " + step.kind + " need expect_frames_alt.txt" + (swap ? " and params_alt.txt" : ""));
        return false;
    }
    if (!watch.settings_named(".u_set_a.")) {
        verdict.fail(where() + ": no watcher on the array settings copy (cfg_watch.v not bound)");
        return false;
    }
    std::set<std::pair<int, int>> landed;
    std::string order;
    int writes = 0;
    while (landed.size() < 10 && writes < 30) {
        int direction = on_alt, target = -1;
        for (int p = 0; p < 5 && target < 0; p++)
            if (!landed.count({p, direction}))
                target = p;
        if (target < 0)
            target = writes % 5;
        change = Change();
        change.target = target;
        change.swap = swap;
        change.address = swap ? reg::BANK : reg::PILEUP;
        change.read_delay = ns(80 * (writes % 5));
        change.data = (uint16_t)(swap ? (on_alt ? main_bank : alt_bank) : (on_alt ? pileup.enable : !pileup.enable));
        bool skipped = true;
        for (int orbits = 0; skipped; orbits++) {
            if (orbits == 24) {
                verdict.fail(where() + ": no write lands at phase " + std::to_string(target) + " in 24 orbits");
                change = Change();
                return false;
            }
            skipped = false;
            if (!pass(&skipped)) {
                change = Change();
                return false;
            }
        }
        pass_number++;
        writes++;
        if (change.phase >= 0)
            landed.insert({change.phase, direction});
        order += " " + std::to_string(change.phase) + (direction ? "b" : "a");
    }
    change = Change();
    std::string missing;
    for (int d = 0; d < 2; d++)
        for (int p = 0; p < 5; p++)
            if (!landed.count({p, d}))
                missing += " " + std::to_string(p) + (d ? "b" : "a");
    std::printf("  %s: %d writes landed at phases%s (a from the case's own setting, b back to it)\n", where().c_str(),
                writes, order.c_str());
    verdict.check(missing.empty(), where() + ": writes landed at every phase both ways" +
                                       (missing.empty() ? std::string() : ", missing" + missing));
    if (swap)
        verdict.check(swaps_seen_clear > 0, where() + ": swap done read clear after " +
                                                std::to_string(swaps_seen_clear) + " of " + std::to_string(writes) +
                                                " swaps, at least one needed");
    return true;
}

// RO_STAT read about once a microsecond until the end of the pass
void Run::sample_busy(Tick stop) {
    while (board.now < stop && !board.halted) {
        uint16_t value = 0;
        if (!read(reg::RO_STAT, value))
            return;
        ro_stat.push_back({board.vme.strobe_time, value});
        board.run_until(std::min(stop, board.now + ns(1000)));
    }
}

// Readout of a long pass, event by event. Every accept gives one event in accept order.
// Outside the burst (config burst_first, burst_length) each event is the model's. In the
// burst an event may instead be header-only with flag 8, except for the first 16, which the
// accept queue holds. Such an event carries the accepted crossing's bcn, or 0 where the
// accept found the queue full. The busy fraction outside the burst, from the data-available flag, is
// then compared with the specification's 26%, and the share of RO_STAT reads with the busy bit
// is reported beside it (check_busy_bit judges every read).
void Run::check_rate(size_t from, int64_t first) {
    auto split = [](const std::vector<int>& frames, std::vector<std::pair<size_t, size_t>>& events) {
        for (size_t i = 0; i < frames.size();) {
            if ((frames[i] >> 16) != 0xA)
                return false;
            size_t size = 3 + 20 * ((frames[i] >> 13) & 7);
            events.push_back({i, std::min(size, frames.size() - i)});
            i += size;
        }
        return true;
    };
    std::vector<int> got_frames;
    for (size_t i = from; i < board.readout.size(); i++)
        got_frames.push_back(board.readout[i].frame);
    std::vector<std::pair<size_t, size_t>> got, want;
    verdict.check(split(got_frames, got), where() + ": readout splits into events");
    verdict.check(split(kase->readout, want) && want.size() == kase->accepts.size(),
                  where() + ": the case's readout holds one event per accept");

    size_t burst_first = kase->config.count("burst_first") ? (size_t)kase->config.at("burst_first") : want.size();
    size_t burst_end = burst_first + (kase->config.count("burst_length") ? (size_t)kase->config.at("burst_length") : 0);
    int differ = 0, header_only = 0, header_only_outside = 0, zero_bcn = 0;
    for (size_t e = 0; e < std::min(got.size(), want.size()); e++) {
        std::vector<int> expect(kase->readout.begin() + want[e].first,
                                kase->readout.begin() + want[e].first + want[e].second);
        expect[1] = (expect[1] + (int)accepts_sent) & 0xFFFFF;
        std::vector<int> header{0xA << 16 | 1 << 12 | (expect[0] & 0xFFF), expect[1], 0x5 << 16 | 1 << 8 | 3};
        std::vector<int> seen(got_frames.begin() + got[e].first, got_frames.begin() + got[e].first + got[e].second);
        if (seen == expect)
            continue;
        bool unnumbered = seen.size() == 3 && seen[0] == (header[0] & ~0xFFF) && seen[1] == header[1] && seen[2] == header[2];
        if (seen == header || unnumbered) {
            header_only++;
            zero_bcn += unnumbered && seen != header;
            if (e < burst_first + 16 || e >= burst_end)
                header_only_outside++;
            continue;
        }
        if (differ++ < 5) {
            char text[200];
            std::snprintf(text, sizeof text, "%s: event %zu (accept at case line %d) differs, header %05x %05x, expected %05x %05x",
                          where().c_str(), e, kase->accepts[e], seen[0], seen.size() > 1 ? seen[1] : -1, expect[0],
                          expect[1]);
            verdict.fail(text);
        }
    }
    verdict.check(differ == 0, where() + ": " + std::to_string(differ) + " events differ from the model");
    verdict.check(got.size() == want.size(), where() + ": " + std::to_string(got.size()) + " events for " +
                                                 std::to_string(want.size()) + " accepts");
    verdict.check(header_only_outside == 0, where() + ": " + std::to_string(header_only_outside) +
                                                " header-only events outside the burst or among its first 16");
    std::printf("  %s: %zu events, %d header-only in the burst of %zu accepts, %d of them without a crossing number\n",
                where().c_str(), got.size(), header_only, burst_end - burst_first, zero_bcn);

    // Host counters
    uint16_t low = 0, high = 0, events_low = 0, events_high = 0, empty = 0;
    bool ok = read(reg::ACCEPTS_LO, low) && read(reg::HIGH, high) && read(reg::EVENTS_LO, events_low) &&
              read(reg::HIGH, events_high) && read(reg::HEADER_ONLY, empty);
    int accepts = (high & 15) << 16 | low, events = (events_high & 15) << 16 | events_low;
    int sent = (int)(accepts_sent + kase->accepts.size());
    verdict.check(ok && accepts == sent && events == sent && empty == header_only,
                  where() + ": counters read " + std::to_string(accepts) + " accepts, " + std::to_string(events) +
                      " events, " + std::to_string(empty) + " header-only");

    // Busy fraction outside the burst: frames with the data-available flag per crossing, and
    // the share of RO_STAT reads with bit 5 set
    int latency = (int)kase->config.at("accept_latency");
    auto sampled = [&](size_t e) { return board.crossing_start(first + kase->accepts[e] + tag_shift + latency); };
    std::vector<std::pair<Tick, Tick>> spans;
    // A case without a burst is measured up to its last accept's event
    if (burst_first >= kase->accepts.size() && burst_first > 0)
        spans.push_back({sampled(0), sampled(kase->accepts.size() - 1) + 103 * CROSSING});
    else if (burst_first > 0)
        spans.push_back({sampled(0), sampled(burst_first)});
    if (burst_end < kase->accepts.size())
        spans.push_back({sampled(burst_end), sampled(kase->accepts.size() - 1) + 103 * CROSSING});
    int64_t crossings = 0, frames = 0, reads = 0, busy = 0;
    for (const auto& span : spans) {
        crossings += (span.second - span.first) / CROSSING;
        for (size_t i = from; i < board.readout.size(); i++)
            frames += board.readout[i].time >= span.first && board.readout[i].time < span.second;
        for (const auto& sample : ro_stat)
            if (sample.first >= span.first && sample.first < span.second) {
                reads++;
                busy += (sample.second >> 5) & 1;
            }
    }
    double fraction = crossings ? (double)frames / crossings : 0, bit = reads ? (double)busy / reads : 0;
    int queue = 0;
    for (const auto& sample : ro_stat)
        queue = std::max(queue, sample.second & 31);
    char text[240];
    std::snprintf(text, sizeof text,
                  "%s: readout busy %.1f%% of %lld crossings outside the burst (RO_STAT busy in %.1f%% of %lld reads), "
                  "specification 26%%",
                  where().c_str(), 100 * fraction, (long long)crossings, 100 * bit, (long long)reads);
    std::printf("  %s\n  %s: largest accept queue level read %d\n", text, where().c_str(), queue);
    verdict.check(std::fabs(fraction - 0.26) <= 0.02, text);
}

// RO_STAT bit 5 against the readout lines (doc/interface.rst, Readout). An accept that counts
// in crossing j sets the bit from the start of crossing j + 2, and the bit clears at the start
// of the crossing in which the trailer of the last event waiting is on ro_d. A read shows the
// bit as it stood at some instant from 225 ns before DS0* falls to 75 ns after, so a read is
// judged only where the prediction holds still over that span.
void Run::check_busy_bit(size_t from, int64_t first) {
    const Tick before = ns(225), after = ns(75);
    int latency = (int)kase->config.at("accept_latency");
    std::vector<int64_t> accepts;
    for (int c : kase->accepts)
        accepts.push_back(first + c + tag_shift + latency + timing.l1a_extra);
    std::sort(accepts.begin(), accepts.end());

    // Trailers on the lines, one per event
    std::vector<Tick> trailers;
    for (size_t i = from; i < board.readout.size();) {
        if ((board.readout[i].frame >> 16) != 0xA)
            break;
        size_t last = i + 2 + 20 * ((board.readout[i].frame >> 13) & 7);
        if (last >= board.readout.size())
            break;
        trailers.push_back(board.readout[last].time);
        i = last + 1;
    }
    if (trailers.size() != accepts.size()) {
        verdict.fail(where() + ": busy bit not judged, " + std::to_string(trailers.size()) + " trailers for " +
                     std::to_string(accepts.size()) + " accepts");
        return;
    }

    // Busy spans, merged where an accept comes before the previous span ends
    Tick shift = options.busy_shift * CROSSING;
    std::vector<std::pair<Tick, Tick>> spans;
    for (size_t e = 0; e < accepts.size(); e++) {
        Tick begin = board.crossing_start(accepts[e] + 2) + shift;
        Tick end = board.crossing_start(board.crossing_at(trailers[e])) + shift;
        if (!spans.empty() && begin <= spans.back().second)
            spans.back().second = std::max(spans.back().second, end);
        else
            spans.push_back({begin, end});
    }

    // 1 or 0 where the bit holds over [t0, t1), -1 where it changes
    auto predicted = [&](Tick t0, Tick t1) {
        auto it = std::upper_bound(spans.begin(), spans.end(), std::make_pair(t0, NEVER));
        bool in = it != spans.begin() && t0 < std::prev(it)->second;
        if (in)
            return t1 <= std::prev(it)->second ? 1 : -1;
        return (it == spans.end() || t1 <= it->first) ? 0 : -1;
    };
    int judged = 0, open = 0, wrong = 0;
    for (const auto& sample : ro_stat) {
        int want = predicted(sample.first - before, sample.first + after);
        if (want < 0) {
            open++;
            continue;
        }
        judged++;
        int bit = (sample.second >> 5) & 1;
        if (bit != want && wrong++ < 5) {
            char text[160];
            std::snprintf(text, sizeof text, "%s: RO_STAT read at %.3f us gives busy %d, the readout lines give %d",
                          where().c_str(), to_ns(sample.first) / 1000, bit, want);
            verdict.fail(text);
        }
    }
    char text[200];
    std::snprintf(text, sizeof text, "%s: RO_STAT busy bit as predicted in %d of %d reads (%d reads at a change not judged)",
                  where().c_str(), judged - wrong, judged, open);
    std::printf("  %s\n", text);
    verdict.check(wrong == 0 && judged > 0, text);
}

// Measurements of a rate pass. A receiver writes every frame invalid from the crossing in
// which it first sees probe_armed until four crossings after it falls, that is in crossings
// F to L + 3 of its own count for a measurement seen in crossings F to L (doc/units.rst,
// Link training). Each window must match the side's controller holding that receiver in a
// measurement a crossing earlier, every write in it must be invalid and every invalid write
// must lie in one, the line may move only inside it, and the receiver must stay aligned. The
// rings must then present every case line once, with the case's own word on every link
// except the frames written invalid, whose runs must match the receiver's windows one for
// one. Those frames are returned for the model to drop.
bool Run::check_measurements(int64_t first, std::vector<std::pair<int, int>>& drops) {
    int bad = 0;
    auto fail = [&](const std::string& what) {
        bad++;
        verdict.fail(where() + ": " + what);
    };
    auto index_after = [](const std::string& name, const std::string& key) {
        size_t at = name.find(key);
        if (at == std::string::npos)
            return -1;
        at += key.size();
        while (at < name.size() && !std::isdigit((unsigned char)name[at]))
            at++;
        return at < name.size() ? std::atoi(name.c_str() + at) : -1;
    };
    auto parent = [](const std::string& name, int levels) {
        std::string p = name;
        for (int i = 0; i < levels && p.find('.') != std::string::npos; i++)
            p = p.substr(0, p.find_last_of('.'));
        return p;
    };

    // Receivers by link, and their sides' controllers
    std::array<int, LINKS> receiver_of;
    receiver_of.fill(-1);
    std::array<int, LINKS> sweep_of, slot_of;
    for (size_t r = 0; r < watch.receivers.size(); r++) {
        std::string rx = parent(watch.receivers[r].name, 1);
        int link = -1;
        for (const auto& cell : registry.cells)
            if (cell.kind == 1 && cell.name == rx + ".u_delay")
                link = cell.link;
        if (link < 0 || receiver_of[link] >= 0) {
            fail("receiver " + rx + " has no link of its own");
            continue;
        }
        receiver_of[link] = (int)r;
        slot_of[link] = index_after(rx, "g_rx");
        sweep_of[link] = -1;
        for (size_t s = 0; s < watch.sweeps.size(); s++)
            if (rx.rfind(parent(watch.sweeps[s].name, 2) + ".", 0) == 0)
                sweep_of[link] = (int)s;
        if (slot_of[link] < 0 || sweep_of[link] < 0)
            fail("receiver " + rx + " has no controller");
    }
    for (int link = 0; link < LINKS; link++)
        if (receiver_of[link] < 0)
            fail("link " + std::to_string(link) + " has no watched receiver (watchers not bound?)");
    if (bad)
        return false;

    // Each receiver's windows against its writes and its controller, with the line's taps
    // around each window kept in windows.txt
    std::ostringstream table;
    table << "# link, first and last crossing with probe_armed (receiver count), tap before, lowest and "
             "highest tap in the window, tap at its last crossing\n";
    int windows = 0, invalid = 0;
    std::array<std::vector<std::pair<int, int>>, LINKS> runs;  // invalid writes: first crossing, count
    // A measurement that the recording joined in its course has no start in it. Its
    // crossings are left out of the controller compare, and its runs out of the ring compare.
    std::array<int, LINKS> joined;
    joined.fill(-1);
    for (int link = 0; link < LINKS; link++) {
        const auto& writes = watch.receivers[receiver_of[link]].writes;
        std::string name = "link " + std::to_string(link);
        std::vector<std::pair<int, int>> seen;  // first and last crossing with probe_armed
        std::set<int> invalid_at;
        int tap = writes.empty() ? -1 : writes[0].tap, moved_outside = 0, lost = 0;
        for (const auto& w : writes) {
            if (w.armed) {
                if (!seen.empty() && seen.back().second + 1 == w.crossing)
                    seen.back().second = w.crossing;
                else
                    seen.push_back({w.crossing, w.crossing});
            }
            if (!w.valid)
                invalid_at.insert(w.crossing);
            lost += w.mode != 5 && w.mode != 6;
            if (w.tap != tap && !(w.armed))
                moved_outside++;
            tap = w.tap;
        }
        for (const auto& w : seen) {
            int before = -1, low = 127, high = 0, after = -1;
            for (const auto& x : writes) {
                if (x.crossing < w.first)
                    before = x.tap;
                else if (x.crossing <= w.second) {
                    low = std::min(low, x.tap);
                    high = std::max(high, x.tap);
                    after = x.tap;
                }
            }
            table << link << " " << w.first << " " << w.second << " " << before << " " << low << " " << high << " "
                  << after << "\n";
        }
        if (lost)
            fail(name + ": receiver out of tracking in " + std::to_string(lost) + " reported writes");
        if (moved_outside)
            fail(name + ": delay line moved in " + std::to_string(moved_outside) + " crossings outside a measurement");

        std::set<int> window_at;
        for (const auto& w : seen)
            for (int c = w.first; c <= w.second + 3 + options.window_extra; c++)
                window_at.insert(c);
        int outside = 0, missing = 0;
        for (int c : invalid_at)
            outside += !window_at.count(c);
        for (int c : window_at)
            missing += !invalid_at.count(c);
        if (outside || missing) {
            char text[200];
            std::snprintf(text, sizeof text,
                          "%s: %d invalid frames outside the %zu measurement windows, %d frames in them not invalid",
                          name.c_str(), outside, seen.size(), missing);
            fail(text);
        }

        // The controller's measurement crossings, one later in the receiver's count, must
        // be exactly those in which the receiver sees probe_armed.
        std::set<int> probed;
        for (const auto& p : watch.sweeps[sweep_of[link]].probes) {
            if (p.served < 0)
                fail(name + ": controller in a measurement with " + (p.served == -1 ? "no" : "more than one") +
                     " receiver selected in crossing " + std::to_string(p.crossing));
            else if (p.served == slot_of[link])
                probed.insert(p.crossing + 1);
        }
        std::set<int> armed_at;
        for (const auto& w : seen)
            for (int c = w.first; c <= w.second; c++)
                armed_at.insert(c);
        if (!seen.empty() && !writes.empty() && writes[0].armed && seen[0].first == writes[0].crossing) {
            joined[link] = seen[0].second;
            for (auto it = probed.begin(); it != probed.end();)
                it = *it <= joined[link] + 1 ? probed.erase(it) : std::next(it);
            for (auto it = armed_at.begin(); it != armed_at.end();)
                it = *it <= joined[link] + 1 ? armed_at.erase(it) : std::next(it);
        }
        if (probed != armed_at)
            fail(name + ": probe_armed seen in " + std::to_string(armed_at.size()) + " crossings from " +
                 std::to_string(armed_at.empty() ? -1 : *armed_at.begin()) + ", the controller measures it in " +
                 std::to_string(probed.size()) + " from " + std::to_string(probed.empty() ? -1 : *probed.begin()));

        for (int c : invalid_at)
            if (!runs[link].empty() && runs[link].back().first + runs[link].back().second == c)
                runs[link].back().second++;
            else
                runs[link].push_back({c, 1});
        windows += (int)seen.size();
        invalid += (int)invalid_at.size();
    }

    // Slots presented by the rings, by case line. The pass also holds crossings around the
    // case, whose words the harness sends as well. A frame dropped there must carry a zero
    // word, as must the crossing before it, so that no tower is lost.
    const int64_t lines = (int64_t)kase->links.size();
    const int first_bcn = (int)kase->config.at("first_bcn");
    std::vector<int> presented(lines, 0);
    std::array<std::vector<int>, LINKS> dropped;
    int word_wrong = 0, tag_errors = 0, far = 0, dropped_data = 0;
    int outside_window = 0;
    std::array<int, LINKS> dropped_all{};
    for (const auto& slot : watch.slots) {
        int64_t near = board.crossing_at(slot.time) - first;
        int carried = (int)floor_mod(slot.bcn - slot.lag, ORBIT);
        bool in_window = floor_mod(carried - options.window_start, ORBIT) < options.window_len;
        int64_t back = floor_mod(near - (carried - first_bcn), ORBIT);
        int64_t c = near - back;
        if (back > 64) {
            far++;
            continue;
        }
        bool inside = c >= 0 && c < lines;
        if (inside)
            presented[c]++;
        for (int n = 0; n < LINKS; n++) {
            bool ok = (slot.ok >> n) & 1, tag_error = (slot.tag_error >> n) & 1;
            int sent = board.links.word(n, first + c) & 0x3FF;
            tag_errors += tag_error;
            if (ok)
                word_wrong += slot.word[n] != sent;
            else if (!tag_error) {
                dropped_all[n]++;
                outside_window += !in_window;
                dropped[n].push_back((int)c);
                if (inside)
                    drops.push_back({(int)c, n});
                else
                    dropped_data += sent != 0 || (board.links.word(n, first + c - 1) & 0x3FF) != 0;
            }
        }
    }
    int lines_wrong = 0;
    for (int64_t c = 0; c < lines; c++)
        lines_wrong += presented[c] != 1;

    // The crossing window, by default at the registers' reset values (interface.rst): no
    // frame of a crossing outside it may be written invalid. The frames per link and orbit are counted over the
    // slots watched.
    double orbits = (double)watch.slots.size() / ORBIT;
    std::printf("  %s: %d frames written invalid outside the window %d to %d, over %.1f orbits\n", where().c_str(),
                outside_window, options.window_start,
                (int)floor_mod(options.window_start + options.window_len - 1, ORBIT), orbits);
    std::printf("  %s: invalid frames per orbit by link:", where().c_str());
    for (int n = 0; n < LINKS; n++)
        std::printf(" %.1f", dropped_all[n] / orbits);
    std::printf("\n");
    if (outside_window)
        fail(std::to_string(outside_window) + " frames written invalid outside the crossing window");
    if (far || lines_wrong)
        fail(std::to_string(lines_wrong) + " case lines not presented exactly once by the rings, " +
             std::to_string(far) + " slots far from their crossing");
    if (word_wrong || tag_errors || dropped_data)
        fail(std::to_string(word_wrong) + " ring words differ from the words sent, " + std::to_string(tag_errors) +
             " tag errors, " + std::to_string(dropped_data) + " frames with data dropped outside the case");

    // Ring runs against the receiver's runs, with one fixed distance per link
    int runs_wrong = 0;
    for (int n = 0; n < LINKS; n++) {
        std::vector<std::pair<int, int>> ring_runs;
        for (int c : dropped[n])
            if (!ring_runs.empty() && ring_runs.back().first + ring_runs.back().second == c)
                ring_runs.back().second++;
            else
                ring_runs.push_back({c, 1});
        if (joined[n] >= 0 && !ring_runs.empty() && !runs[n].empty()) {
            ring_runs.erase(ring_runs.begin());
            runs[n].erase(runs[n].begin());
        }
        bool same = ring_runs.size() == runs[n].size();
        for (size_t i = 0; same && i < ring_runs.size(); i++)
            same = ring_runs[i].second == runs[n][i].second &&
                   runs[n][i].first - ring_runs[i].first == runs[n][0].first - ring_runs[0].first;
        if (!same)
            runs_wrong++;
        if (!same && runs_wrong <= 5)
            fail("link " + std::to_string(n) + ": " + std::to_string(ring_runs.size()) + " runs of frames dropped at the ring, " +
                 std::to_string(runs[n].size()) + " runs written invalid by the receiver, or at other distances");
    }
    std::sort(drops.begin(), drops.end());
    std::printf("  %s: %d measurements, %d frames written invalid, %zu of them in case lines, %zu ring slots watched\n",
                where().c_str(), windows, invalid, drops.size(), watch.slots.size());
    if (!options.drops.empty()) {
        std::ofstream file(drops_folder() + "/windows.txt");
        file << table.str();
        if (!file)
            fail("cannot write " + drops_folder() + "/windows.txt");
    }
    verdict.check(bad == 0, where() + ": frames written invalid exactly in the measurement windows");
    return bad == 0;
}

// The rate case keeps its files in the drops folder itself, and each case of a long run in
// a folder of its own name there
std::string Run::drops_folder() const {
    std::string folder = options.drops;
    if (!options.rate && kase) {
        folder += "/" + kase->name;
        std::filesystem::create_directories(folder);
    }
    return folder;
}

// Expectation of the case with the dropped frames, from the model
bool Run::remodel(const std::vector<std::pair<int, int>>& drops) {
    if (options.drops.empty()) {
        verdict.fail(where() + ": no --drops folder for the model's expectation");
        return false;
    }
    std::string list = drops_folder() + "/drops.txt", out = drops_folder() + "/expect";
    std::ofstream file(list);
    file << "# case line, link: frames written invalid in " << kase->name << " " << plan.label << "\n";
    for (const auto& d : drops)
        file << d.first << " " << d.second << "\n";
    for (const auto& d : options.extra_drops)
        file << d.first << " " << d.second << "\n";
    file.close();
    if (!file) {
        verdict.fail(where() + ": cannot write " + list);
        return false;
    }
    std::string command = "python3 model/drop_frames.py " + kase->dir + " " + list + " " + out;
    std::fflush(stdout);
    int status = std::system(command.c_str());
    remodelled = *kase;
    remodelled.frames.clear();
    remodelled.readout.clear();
    std::vector<std::string> lines;
    bool read = status == 0 && read_lines(out + "/expect_frames.txt", lines, true);
    std::vector<long> values;
    for (const std::string& line : lines) {
        if (!parse_hex_row(line, PAIRS, values)) {
            read = false;
            break;
        }
        std::array<uint16_t, PAIRS> row;
        for (int p = 0; p < PAIRS; p++)
            row[p] = (uint16_t)values[p];
        remodelled.frames.push_back(row);
    }
    lines.clear();
    read = read && read_lines(out + "/expect_readout.txt", lines, true);
    for (const std::string& line : lines)
        remodelled.readout.push_back((int)std::strtol(line.c_str(), nullptr, 16));
    read = read && remodelled.frames.size() == kase->frames.size() && !remodelled.readout.empty();
    verdict.check(read, where() + ": the model's expectation with " + std::to_string(drops.size()) +
                            " dropped frames (" + command + ")");
    return read;
}

// While a disturbance is on, the links carry the last case's crossings over and over
void Run::background_traffic(bool on) {
    if (!on || !kase) {
        board.links.pattern = nullptr;
        return;
    }
    const CaseData* c = kase;
    board.links.pattern = [c](int link, int64_t crossing) {
        return (int)c->links[(size_t)floor_mod(crossing, (int64_t)c->links.size())][link];
    };
}

bool Run::disturb(const Step& step) {
    Tick start = board.now + ns(2000);
    size_t frames_before[PAIRS];
    for (int p = 0; p < PAIRS; p++)
        frames_before[p] = board.out[p].frames.size();
    background_traffic(true);
    uint16_t value = 0, relocks = 0;

    if (step.kind == "clockloss") {
        // The board keeps answering, sends idle frames on the oscillator, and comes back alone
        board.bunch.outages.push_back({start, start + step.length});
        board.run_until(start + step.length / 2);
        progress("bunch clock lost");
        verdict.check(read(reg::ID, value) && value == reg::ID_VALUE,
                      where() + ": host bus answers while the bunch clock is lost");
        snapshot("bunch clock lost");
        board.run_until(start + step.length);
        Tick settle = start + ns(1000 * options.idle_after_us);
        int idle = 0, other = 0;
        for (int p = 0; p < PAIRS; p++)
            for (size_t i = frames_before[p]; i < board.out[p].frames.size(); i++) {
                const OutFrame& f = board.out[p].frames[i];
                if (f.start >= settle && f.start < start + step.length)
                    (f.ok && f.word == idle_words[p] ? idle : other)++;
            }
        if (options.board.verbose)
            for (Tick t = start; t < start + step.length; t += ns(100000)) {
                int frames = 0, bits = 0;
                for (size_t i = frames_before[0]; i < board.out[0].frames.size(); i++)
                    frames += board.out[0].frames[i].start >= t && board.out[0].frames[i].start < t + ns(100000);
                for (size_t i = 0; i < board.out[0].times.size(); i++)
                    bits += board.out[0].times[i] >= t && board.out[0].times[i] < t + ns(100000);
                std::printf("  %9.3f us  pair 0 during the loss: %d frames, %d bits\n", to_ns(t) / 1000, frames, bits);
            }
        // A loss shorter than the switch to the oscillator is only checked for the resume
        if (settle < start + step.length)
            verdict.check(idle > 0 && other == 0, where() + ": idle frames during the clock loss (" +
                                                      std::to_string(idle) + " idle, " + std::to_string(other) +
                                                      " other)");
        accepts_sent = 0;
    } else if (step.kind == "runt") {
        board.bunch.runts.push_back({start + CROSSING / 4, ps(1500)});
        board.run_until(start + ns(1000));
    } else if (step.kind == "missing") {
        board.bunch.missing.push_back(board.crossing_at(start) + 1);
        board.run_until(start + ns(1000));
    } else if (step.kind == "moved-edge") {
        if (!moved_edge(step, start, relocks))
            return false;
    } else if (step.kind == "reset") {
        for (size_t i = 0; i < step.pll_errors.size() && i < registry.plls.size(); i++)
            registry.plls[i]->settings.phase_error = step.pll_errors[i];
        // A domain reset alone: reads of the domain give 0xDEAD until it is back, and the first
        // read that does not is answered normally
        static const uint32_t probe[] = {reg::LINK_STAT(0), reg::LINK_STAT(18), reg::SEED_THR, reg::LATENCY};
        uint16_t before = 0;
        bool ok = read(probe[step.domain], before) && write(reg::RESET, (uint16_t)(1 << step.domain));
        int dead = 0;
        Tick deadline = board.now + ns(1000 * options.ready_us);
        while (ok && board.now < deadline) {
            ok = read(probe[step.domain], value);
            if (value != reg::DEAD)
                break;
            dead++;
        }
        verdict.check(ok && dead > 0, where() + ": " + std::to_string(dead) + " reads of the domain in reset gave 0xDEAD");
        verdict.check(ok && value != reg::DEAD && (step.domain < 2 || value == before),
                      where() + ": first read after the reset is answered normally");
        if (step.domain == 3)
            accepts_sent = 0;
    } else {
        verdict.fail("unknown step " + step.kind);
        return false;
    }
    progress("waiting for the board to resume after " + step.kind);
    if (step.kind == "clockloss")
        idle_from = start + step.length;
    // After a moved edge the counts are read even when the board does not come back, to show
    // what it did instead
    bool ready = wait_ready();
    if (step.kind == "moved-edge")
        after_relock(relocks);
    if (!ready)
        return false;
    if (!step.pll_errors.empty() || step.kind == "moved-edge")
        check_phase_report();
    background_traffic(false);

    // The next pass waits for an orbit signal after the return, so that the bunch number is
    // right again
    not_before = orbit_start + (floor_div(board.crossing() - orbit_start, ORBIT) + 1) * ORBIT + 40;
    return true;
}

// One bunch-clock pulse moved by step.shift, which puts one period out of range and the
// next one back. The PLLs drop LOCK there and come back within LOSS_TIME + 4 oscillator
// cycles, and the board must take it as a lock loss on the bunch clock at once. LOCK falls
// at the PLLs in the harness, and SEQ is read 200 ns later. The pins are judged from the
// latest instant at which that read can sample SEQ.
bool Run::moved_edge(const Step& step, Tick start, uint16_t& relocks) {
    uint16_t loss_time = 0, seq = 0, losses = 0, unlocks = 0, sticky = 0;
    bool ok = read(reg::LOSS_TIME, loss_time) && read(reg::RELOCKS, relocks) && write(reg::LOSSES, 0) &&
              write(reg::UNLOCKS, 0) && write(reg::STICKY, 0xFFFF);
    if (!ok)
        return false;
    size_t boundary[PAIRS];
    for (int p = 0; p < PAIRS; p++) {
        if (board.out[p].phase < 0) {
            verdict.fail(where() + ": output pair " + std::to_string(p) + " not framed ahead of the moved edge");
            return false;
        }
        boundary[p] = board.out[p].next_start;
    }

    int64_t crossing = board.crossing_at(std::max(start, board.now + ns(1000)));
    if (floor_mod(crossing, 2) != step.parity)
        crossing++;
    Tick nominal = board.crossing_start(crossing);
    // The nominal pulse is left out and a whole one put in its place, moved
    board.bunch.missing.push_back(crossing);
    board.bunch.runts.push_back({nominal + step.shift, CROSSING / 2});
    board.run_until(nominal + ns(100));
    Tick fell = NEVER;
    for (const auto& pll : registry.plls)
        if (pll->lock_fall >= nominal - CROSSING)
            fell = std::min(fell, pll->lock_fall);
    Tick osc = nominal + step.shift - board.osc.edge_time(2 * (int64_t)std::floor((nominal + step.shift - board.osc.phase) /
                                                                                (2 * board.osc.half_period)));
    char text[800];
    std::snprintf(text, sizeof text, "%s: bunch-clock pulse %+.1f ns on crossing %lld, %.1f ns after an oscillator "
                  "rising edge", where().c_str(), to_ns(step.shift), (long long)crossing, to_ns(osc));
    std::printf("  %s\n", text);
    if (fell == NEVER) {
        verdict.fail(std::string(text) + ": no PLL dropped LOCK");
        return false;
    }

    // SEQ 200 ns after LOCK fell, then the counts once the clock monitor has had its time
    board.run_until(fell + ns(200) - board.vme.setup);
    if (!read(reg::SEQ, seq))
        return false;
    Tick asked = board.vme.strobe_time, entry = asked + ns(125);
    board.run_until(fell + ns(2000));
    ok = read(reg::LOSSES, losses) && read(reg::UNLOCKS, unlocks) && read(reg::STICKY, sticky);

    // LOCK back by itself within the filter time, or the PLL reset by the board before
    Tick limit = (loss_time + 4) * std::llround(2 * board.osc.half_period);
    std::string lows;
    bool short_loss = true;
    for (const auto& pll : registry.plls) {
        bool relocked = pll->lock_rise > fell && (pll->reset_rise < fell || pll->reset_rise > pll->lock_rise);
        bool reset = pll->reset_rise > fell && !relocked;
        Tick end = relocked ? pll->lock_rise : reset ? pll->reset_rise : NEVER;
        char item[80];
        std::snprintf(item, sizeof item, ", PLL %d LOCK low %.0f ns%s", pll->index, end == NEVER ? -1.0 : to_ns(end - fell),
                      reset ? " to its reset" : "");
        lows += item;
        short_loss = short_loss && end != NEVER && end - fell < limit;
    }
    std::snprintf(text, sizeof text, "%s: LOCK low for less than LOSS_TIME + 4 cycles (%d cycles)%s", where().c_str(),
                  loss_time + 4, lows.c_str());
    judge_line(short_loss, text);
    std::snprintf(text, sizeof text, "%s: SEQ %04x at the read whose DS0* fell %.0f ns after LOCK, state 1 on the "
                  "bunch clock expected", where().c_str(), seq, to_ns(asked - fell));
    judge_line((seq & 15) == 1 && !(seq & 32), text);
    std::snprintf(text, sizeof text, "%s: LOSSES %d, UNLOCKS %d, STICKY %04x 2 us after LOCK fell, a lock loss expected",
                  where().c_str(), losses, unlocks, sticky);
    judge_line(ok && losses == 0 && unlocks == 1 && (sticky & 0x80) && !(sticky & 0x40), text);

    // Pins from the entry: the frame under way may end or be cut, then the pins stay low and
    // stop as the PLLs are reset
    board.run_until(entry + ns(8000));
    int moving = 0;
    std::string after, shown;
    for (int p = 0; p < PAIRS; p++) {
        const OutputPair& out = board.out[p];
        size_t from = (size_t)(std::lower_bound(out.times.begin(), out.times.end(), entry) - out.times.begin());
        size_t s = from <= boundary[p] ? boundary[p] : boundary[p] + (from - boundary[p] + 11) / 12 * 12;
        int ones = 0, late = 0;
        for (size_t i = s; i < out.bits.size(); i++)
            ones += out.bits[i];
        for (size_t i = from; i < out.times.size(); i++)
            late += out.times[i] >= entry + ns(5000);
        moving += ones + late;
        if (ones && shown.empty())
            for (size_t i = from; i < out.bits.size() && i < s + 36; i++)
                shown += (i == s ? " | " : "") + std::to_string(out.bits[i]);
        char item[120];
        std::snprintf(item, sizeof item, "%s pair %d %zu bits to the frame end and %zu after, %d of them high, %d from 5 us",
                      p ? "," : "", p, s > from ? s - from : 0, out.bits.size() > s ? out.bits.size() - s : 0, ones, late);
        after += item;
    }
    if (!shown.empty())
        after += ", the first pair with a high bit from the entry: " + shown;
    std::snprintf(text, sizeof text, "%s: pins low after the frame under way at the entry and stopped from 5 us:%s",
                  where().c_str(), after.c_str());
    judge_line(moving == 0, text);
    idle_from = entry + ns(10000);
    return true;
}

// Back in state 15: on the bunch clock after a relock, both divider phases right, and no tag
// error for 2,000 crossings
void Run::after_relock(uint16_t relocks) {
    uint16_t seq = 0, now_relocks = 0, left = 0, right = 0, tags = 0, later = 0;
    bool ok = read(reg::SEQ, seq) && read(reg::RELOCKS, now_relocks) && read(reg::SIDE_STAT(0), left) &&
              read(reg::SIDE_STAT(1), right) && read(reg::TAG_ERR, tags);
    board.run_crossings(2000);
    ok = ok && read(reg::TAG_ERR, later);
    char text[300];
    std::snprintf(text, sizeof text, "%s: back with SEQ %04x, RELOCKS %d from %d, SIDE_STAT %04x and %04x, TAG_ERR %d "
                  "and %d 2,000 crossings later", where().c_str(), seq, now_relocks, relocks, left, right, tags, later);
    judge_line(ok && (seq & 15) == reg::STATE_RUNNING && !(seq & 32) && (uint16_t)(now_relocks - relocks) >= 1 &&
                   !(left & 1) && !(right & 1) && later == tags,
               text);
}

// Links 3m + 2 start one bit time later. The eye keeps its place against the link clock, so
// every frame fails its framing at the centre, and the receivers lose alignment and train
// again in the same eye with the start bit one later. TAG_ERR must not move from its count
// ahead of the first step.
bool Run::late_bit(const Step& step) {
    if (!check_tag_errors())
        return false;
    std::array<int, LINKS> before{}, after{};
    std::string taps;
    uint16_t value = 0;
    for (int n = 2; n < LINKS; n += 3) {
        if (!read(reg::LINK_STAT(n), value))
            return false;
        before[n] = (value >> 3) & 15;
        taps += " " + std::to_string((value >> 7) & 127);
        if (step.arrival >= 0)
            verdict.check(before[n] == step.arrival, where() + ": link " + std::to_string(n) + " at arrival bit " +
                                                         std::to_string(before[n]) + " ahead of the step, planned " +
                                                         std::to_string(step.arrival));
    }
    background_traffic(true);
    for (int n = 2; n < LINKS; n += 3)
        board.links.timing[n].base += BIT_TIME;
    progress("links 3m + 2 one bit time later");

    // Lost first, then aligned and trained again as wait_ready asks
    for (int n = 2; n < LINKS; n += 3)
        if (!poll(reg::LINK_STAT(n), value, [](uint16_t v) { return v != reg::DEAD && (v & 3) != 1; }, 20,
                  "link " + std::to_string(n) + " loses its alignment after the step"))
            return false;
    if (!wait_ready())
        return false;
    background_traffic(false);
    std::string bits;
    taps += " before, and";
    for (int n = 2; n < LINKS; n += 3) {
        if (!read(reg::LINK_STAT(n), value))
            return false;
        after[n] = (value >> 3) & 15;
        bits += " " + std::to_string(after[n]);
        taps += " " + std::to_string((value >> 7) & 127);
        verdict.check(after[n] == (before[n] + 1) % 12,
                      where() + ": link " + std::to_string(n) + " at arrival bit " + std::to_string(after[n]) +
                          " after the step, from " + std::to_string(before[n]));
    }
    std::printf("  %s: links 3m + 2 moved one bit time later, arrival bits now%s, taps%s after\n", where().c_str(),
                bits.c_str(), taps.c_str());
    return true;
}

bool Run::check_tag_errors() {
    uint16_t value = 0;
    if (!read(reg::TAG_ERR, value))
        return false;
    if (tag_errors < 0) {
        tag_errors = value;
        std::printf("  %s: TAG_ERR %d ahead of the steps\n", where().c_str(), value);
        return true;
    }
    verdict.check(value == tag_errors, where() + ": TAG_ERR " + std::to_string(value) + ", " +
                                           std::to_string(tag_errors) + " ahead of the steps");
    return true;
}

// A board that runs again after a relock has passed its last phase check, so SEQ bit 9 is clear
// and PHASE_LIMIT counts no failed check, whatever PHASE_RETRIES has counted on the way
void Run::check_phase_report() {
    uint16_t seq = 0, limit = 0, retries = 0;
    bool ok = read(reg::SEQ, seq) && read(reg::PHASE_LIMIT, limit) && read(reg::PHASE_RETRIES, retries);
    char text[160];
    std::snprintf(text, sizeof text, "%s: running after the relock with SEQ %04x and PHASE_LIMIT %04x (%d phase retries so far)",
                  where().c_str(), seq, limit, retries);
    verdict.check(ok && !(seq & 0x200) && limit == 0x0010, text);
}

void Run::check_bus() {
    auto worst = [](const std::vector<Tick>& v) { return v.empty() ? 0.0 : to_ns(*std::max_element(v.begin(), v.end())); };
    const VmeMaster& vme = board.vme;
    char text[200];
    std::snprintf(text, sizeof text, "%s: %zu writes, slowest acknowledge %.0f ns (limit %.0f)", where().c_str(),
                  vme.write_acks.size(), worst(vme.write_acks), timing.write_ack_ns);
    verdict.check(worst(vme.write_acks) <= timing.write_ack_ns, text);
    std::printf("  %s\n", text);
    std::snprintf(text, sizeof text, "%s: %zu reads, slowest acknowledge %.0f ns (limit %.0f)", where().c_str(),
                  vme.read_acks.size(), worst(vme.read_acks), timing.read_ack_ns);
    verdict.check(worst(vme.read_acks) <= timing.read_ack_ns, text);
    std::printf("  %s\n", text);
    std::snprintf(text, sizeof text, "%s: slowest release %.0f ns (limit %.0f)", where().c_str(), worst(vme.releases),
                  timing.release_ns);
    verdict.check(worst(vme.releases) <= timing.release_ns, text);
    for (size_t i = 0; i < vme.slow.size() && i < 5; i++)
        std::printf("  slow %s of word %05x at %.3f us: %.0f ns\n", vme.slow[i].write ? "write" : "read",
                    vme.slow[i].address, to_ns(vme.slow[i].at) / 1000, to_ns(vme.slow[i].ack));
}

RunResult Run::execute() {
    for (int n = 0; n < LINKS; n++) {
        LinkTiming& lt = board.links.timing[n];
        lt.base = plan.base[n];
        lt.jitter = options.board.link_jitter;
        lt.drift_rate = options.board.drift_ps_per_us * 1e-6;
        lt.drift_amplitude = options.board.drift_amplitude;
        lt.drift_offset = (Tick)(mix_hash(options.board.seed, n, 77) % (uint64_t)ns(1e6));
    }
    for (int p = 0; p < PAIRS; p++)
        board.out[p].plausible = plausible_word;
    board.vme.write_limit = ns(timing.write_ack_ns);
    board.vme.read_limit = ns(timing.read_ack_ns);
    watch.clock = &board.now;
    board.start();
    progress("power-up");
    if (board.halted || !power_up())
        return result;
    int passes = 0;
    for (size_t i = 0; i < steps.size(); i++) {
        const Step& step = steps[i];
        pass_number = passes;
        if (step.kind == "address") {
            // The first address is the power-up's. A later one starts everything again.
            if (i == 0)
                continue;
            kase = nullptr;
            timed_in = false;
            accepts_sent = 0;
            not_before = 0;
            if (!power_up(&step))
                return result;
            continue;
        }
        if (step.kind == "unmapped") {
            if (!host_load(step))
                return result;
            continue;
        }
        if (step.kind == "abandon") {
            if (!abandoned_cycles(board, where(), ns(1), ns(25), ns(300)))
                return result;
            continue;
        }
        if (step.kind == "release") {
            if (!released_cycles(board, where()))
                return result;
            continue;
        }
        if (step.kind == "other") {
            if (!other_cycles(board, where()))
                return result;
            continue;
        }
        if (step.kind == "levels" || step.kind == "toggles" || step.kind == "swaps") {
            if (!kase || !timed_in) {
                verdict.fail("step " + step.kind + " needs a pass of its case ahead of it");
                return result;
            }
            if (!(step.kind == "levels" ? level_check() : change_passes(step)))
                return result;
            passes = pass_number;
            continue;
        }
        if (step.kind == "late-bit" || step.kind == "tag-errors") {
            if (!(step.kind == "late-bit" ? late_bit(step) : check_tag_errors()))
                return result;
            continue;
        }
        if (step.kind != "pass") {
            if (!disturb(step))
                return result;
            continue;
        }
        if (kase != step.kase && !configure(*step.kase, !timed_in))
            return result;
        if (!timed_in && (!timing_in() || !calibrate()))
            return result;
        timed_in = true;
        passes++;
        if (!pass())
            return result;
    }
    result.ran = !board.halted;
    pass_number = 0;
    if (options.board.verbose)
        for (const auto& pll : registry.plls)
            std::printf("  %s\n", pll->report().c_str());
    check_bus();
    std::printf("  %s: %lld evaluations, %.1f us simulated\n", where().c_str(), (long long)board.evals,
                to_ns(board.now) / 1000);
    return result;
}

// Scenarios

static LinkPlan random_plan(uint64_t seed, const std::string& label, Tick spread) {
    LinkPlan plan;
    plan.label = label;
    for (int n = 0; n < LINKS; n++)
        plan.base[n] = (Tick)(mix_hash(seed, n, 11) % (uint64_t)spread) + ns(3);
    return plan;
}

int main(int argc, char** argv) {
    std::setvbuf(stdout, nullptr, _IOLBF, 0);
    Options options;
    if (!parse_options(argc, argv, options))
        return 2;
    Verilated::commandArgs(argc, argv);
    if (options.cases.empty() && !is_resume_scenario(options.scenario)) {
        usage();
        verdict.fail("no case folder given");
    }

    std::vector<CaseData> cases;
    for (const std::string& dir : options.cases) {
        CaseData c;
        if (load_case(dir, c))
            cases.push_back(c);
    }

    // past_read: each pass's latency less the read offset of its run's timing-in
    std::vector<int> latencies, past_read;
    auto record = [&](const RunResult& r) {
        for (int latency : r.latencies) {
            latencies.push_back(latency);
            if (!ring_offsets.empty())
                past_read.push_back(latency - ring_offsets.back());
            if (options.expect_latency >= 0)
                verdict.check(latency == options.expect_latency, "latency " + std::to_string(latency) +
                                                                     " is the expected " +
                                                                     std::to_string(options.expect_latency));
        }
        verdict.check(r.ran, "run completes");
    };

    Tick loss = ns(1000 * options.loss_us);
    std::string sc = options.scenario;
    LinkPlan plan = random_plan(options.board.seed, "seed " + std::to_string(options.board.seed), CROSSING);
    if (cases.size() != options.cases.size()) {
        // A case that cannot be read is already a failure, and nothing runs
    } else if (is_resume_scenario(sc)) {
        run_resume_scenario(sc, options.board, options.ready_us);
    } else if (sc == "sequence" || sc == "swap" || sc == "long") {
        // long is sequence with the frames that measurements write invalid dropped from the
        // model's expectation, as in rate, but without rate's readout and busy checks
        std::vector<Step> steps;
        for (const CaseData& c : cases)
            steps.push_back({"pass", &c});
        Options sequence = options;
        sequence.measured = sc == "long";
        if (steps.size() < 2)
            verdict.fail("the " + sc + " scenario needs two cases or more");
        else
            record(Run(sequence, plan, steps).execute());
    } else {
        for (const CaseData& c : cases) {
            if (sc == "cases" || sc == "r2") {
                record(Run(options, plan, {{"pass", &c}}).execute());
            } else if (sc == "r1") {
                // Every link at the same phase, stepped over a whole crossing. The boundaries go
                // on the bunch-clock edge, so that a frame belongs to the crossing at its pin.
                Options sweep = options;
                if (sweep.boundary < 0)
                    sweep.boundary_edge = true;
                for (int step = 0; step < options.phases; step++) {
                    Tick phase = step * CROSSING / options.phases;
                    plan.base.fill(phase + ns(3));
                    plan.label = "phase " + std::to_string(std::llround(to_ns(phase) * 1000)) + " ps";
                    record(Run(sweep, plan, {{"pass", &c}}).execute());
                }
            } else if (sc == "r3") {
                // Cable skews spread over one crossing on top of the random phases
                LinkPlan skew = random_plan(options.board.seed ^ 0x33, "skew", 2 * CROSSING);
                record(Run(options, skew, {{"pass", &c}}).execute());
            } else if (sc == "clockloss") {
                record(Run(options, plan, {{"pass", &c}, {"clockloss", nullptr, loss}, {"pass", &c},
                                           {"clockloss", nullptr, loss / 3}, {"pass", &c}}).execute());
            } else if (sc == "glitch") {
                record(Run(options, plan, {{"pass", &c}, {"runt"}, {"pass", &c}, {"missing"}, {"pass", &c}}).execute());
            } else if (sc == "relock") {
                // Each left-link reset runs the full resume, PLL reset included
                std::vector<Step> steps = {{"pass", &c}};
                const double errors[][2] = {{-11.5, 11.5}, {11.5, -11.5}, {-6, -6}, {6, 6}, {0.2, 3}};
                for (const auto& e : errors) {
                    Step reset{"reset", nullptr, 0, 0};
                    reset.pll_errors = {ns(e[0]), ns(e[1])};
                    steps.push_back(reset);
                    steps.push_back({"pass", &c});
                }
                Options relock = options;
                relock.board.divider_start = "alternate";
                // A relock that moves both PLLs needs four locks on average before both are
                // back (each comes back half the time), 1.2 ms each, so the domain may stay
                // down well past the usual 6 ms
                relock.ready_us = std::max(relock.ready_us, 20000.0);
                record(Run(relock, plan, steps).execute());
            } else if (sc == "relock-fixed") {
                // The EHXPLLL model puts its feedback edge back on the reference edge at every
                // lock, as a PLL aligned to its reference does, so its static phase error
                // survives a relock and here moves by 0.2 ns at most. Each run
                // therefore fixes the errors from power-up, with the array PLL 11.5 ns before
                // and then after the link PLL. The link PLL keeps the error of the options,
                // because its phase against the bunch clock sets the latency of the run.
                // Each left-link reset runs the full resume, PLL reset included.
                Tick link = options.board.pll_phase_error.count(0) ? options.board.pll_phase_error.at(0)
                                                                   : options.board.pll.phase_error;
                const double offsets[] = {-11.5, 11.5};
                const int relocks[] = {3, 2};
                for (int r = 0; r < 2; r++) {
                    Tick array = std::min(std::max(link + ns(offsets[r]), ns(-11.5)), ns(11.5));
                    std::vector<Step> steps = {{"pass", &c}};
                    for (int k = 0; k < relocks[r]; k++) {
                        Tick drift = (k & 1) ? ps(-200) : ps(200);
                        Step reset{"reset", nullptr, 0, 0};
                        reset.pll_errors = {link + drift, array - drift};
                        steps.push_back(reset);
                        steps.push_back({"pass", &c});
                    }
                    Options relock = options;
                    relock.board.divider_start = "alternate";
                    relock.board.pll_phase_error[0] = link;
                    relock.board.pll_phase_error[1] = array;
                    LinkPlan errors = plan;
                    char label[80];
                    std::snprintf(label, sizeof label, ", PLL errors %+.2f and %+.2f ns", to_ns(link), to_ns(array));
                    errors.label += label;
                    record(Run(relock, errors, steps).execute());
                }
            } else if (sc == "lag") {
                // Lag 1 is the cabling of the other scenarios. Lag L moves every cable by L - 1
                // crossings, and the frames still carry the same bunch crossings.
                Options lagged = options;
                lagged.find_lag = true;
                for (int lag = 0; lag <= 3; lag++) {
                    LinkPlan cabled = plan;
                    for (Tick& base : cabled.base)
                        base += (lag - 1) * CROSSING;
                    cabled.label = "lag " + std::to_string(lag) + ", " + plan.label;
                    size_t found = arrival_lags.size();
                    record(Run(lagged, cabled, {{"pass", &c}}).execute());
                    verdict.check(arrival_lags.size() == found + 1 && arrival_lags.back() == lag,
                                  cabled.label + ": timing-in finds ARRIVAL_LAG " + std::to_string(lag));
                }
            } else if (sc == "presets") {
                // A mapped address whose slot is not the preset mod 4, an unmapped one with the
                // set loaded by the host, and the address changed at SYSRESET* from mapped to
                // unmapped and to mapped again. The second case, if given, is the last one's.
                const CaseData& next = cases.back();
                if (!c.params.empty() || !next.params.empty()) {
                    verdict.fail("the presets scenario needs cases on their presets, without params.txt");
                    break;
                }
                int preset = (int)c.config.at("preset") % 4, other = (int)next.config.at("preset") % 4;
                auto address = [](int crate, int slot) {
                    Step step{"address"};
                    step.crate = crate;
                    step.slot = slot;
                    return step;
                };
                auto unmapped = [&](const CaseData* kase, int load) {
                    Step step{"unmapped", kase};
                    step.domain = load;
                    return step;
                };
                const std::vector<std::vector<Step>> runs = {
                    {address(2 * preset, 21 - preset), {"pass", &c}},
                    {address(9, 8 + preset), unmapped(&c, 1), {"pass", &c}, {"reset", nullptr, 0, 2}, {"pass", &c}},
                    {address(2 * preset + 1, 2 + (preset + 3) % 4), {"pass", &c}, address(2 * other, 23),
                     unmapped(&next, 0), address(2 * other + 1, 21 - other), {"pass", &next}}};
                for (const auto& steps : runs) {
                    LinkPlan addressed = plan;
                    int mapped = preset_of(steps[0].crate, steps[0].slot);
                    addressed.label = "crate " + std::to_string(steps[0].crate) + " slot " + std::to_string(steps[0].slot) +
                                      (mapped < 0 ? " (unmapped)" : " (preset " + std::to_string(mapped) + ")");
                    record(Run(options, addressed, steps).execute());
                }
                break;
            } else if (sc == "wrap") {
                // Timing-in with the crossing count of interface.rst on r3's skews, the
                // offsets taken from a recording whose entry 200 straddles the orbit wrap
                Options wrap = options;
                wrap.find_lag = wrap.spy_wrap = true;
                LinkPlan skew = random_plan(options.board.seed ^ 0x33, "skew, recording at the wrap", 2 * CROSSING);
                record(Run(wrap, skew, {{"pass", &c}}).execute());
            } else if (sc == "pileup-toggle") {
                record(Run(options, plan, {{"pass", &c}, {"levels"}, {"toggles"}, {"pass", &c}}).execute());
            } else if (sc == "pileup-swap") {
                record(Run(options, plan, {{"pass", &c}, {"swaps"}, {"pass", &c}}).execute());
            } else if (sc == "rate") {
                // Cables two crossings longer than in the other scenarios, so that timing-in
                // sets ARRIVAL_LAG 3 and the link sides count their window across it
                Options rate = options;
                rate.rate = true;
                rate.measured = true;
                rate.find_lag = true;
                LinkPlan cabled = plan;
                for (Tick& base : cabled.base)
                    base += 2 * CROSSING;
                cabled.label = "lag 3, " + plan.label;
                size_t found = arrival_lags.size();
                record(Run(rate, cabled, {{"pass", &c}}).execute());
                verdict.check(arrival_lags.size() == found + 1 && arrival_lags.back() == 3,
                              cabled.label + ": timing-in finds ARRIVAL_LAG 3");
            } else if (sc == "vme-abandon") {
                record(Run(options, plan, {{"abandon"}}).execute());
            } else if (sc == "vme-release") {
                record(Run(options, plan, {{"release"}}).execute());
            } else if (sc == "vme-other") {
                record(Run(options, plan, {{"pass", &c}, {"other"}}).execute());
            } else if (sc == "late-edge") {
                // The PLLs drop LOCK and stop their outputs on a period out of range and lock
                // again after 16 steady periods, as the EHXPLLL model of sim/cells does, so a
                // moved pulse gives a lock loss of about 470 ns
                Options edge = options;
                edge.board.pll.unlock_on_step = true;
                edge.board.pll.stop_on_step = true;
                edge.board.pll.lock_delay = 15 * CROSSING;
                std::vector<Step> steps = {{"pass", &c}};
                const double shifts[] = {3, 5, -3, 3};
                for (int i = 0; i < 4; i++) {
                    Step moved{"moved-edge"};
                    moved.shift = ns(shifts[i]);
                    moved.parity = i & 1;
                    steps.push_back(moved);
                    steps.push_back({"pass", &c});
                }
                record(Run(edge, plan, steps).execute());
            } else if (sc == "latency-phase") {
                // Timing-in with the crossing count and ARRIVAL_LAG, as in lag. The latency may
                // differ between phases, so it is judged per phase and not across the runs.
                Options lagged = options;
                lagged.find_lag = true;
                std::vector<PhaseResult> results;
                for (const PhasePlan& phase : phase_plans(options.phases)) {
                    LinkPlan cabled;
                    cabled.base = phase.base;
                    cabled.label = phase.label;
                    size_t offsets = ring_offsets.size(), lags = arrival_lags.size();
                    RunResult r = Run(lagged, cabled, {{"pass", &c}, {"pass", &c}}).execute();
                    verdict.check(r.ran, "run completes");
                    results.push_back({phase.label, r.latencies, ring_offsets.size() > offsets ? ring_offsets.back() : -1,
                                       arrival_lags.size() > lags ? arrival_lags.back() : -1});
                }
                judge_phases(results, options.latency_limit);
            } else if (sc == "bit-step") {
                // Timing-in as in latency-phase, then the largest-offset links one and two bits later
                Options lagged = options;
                lagged.find_lag = true;
                std::vector<StepResult> results;
                for (int bit : {0, 11}) {
                    PhasePlan phase = arrival_bit_plan(bit);
                    LinkPlan cabled;
                    cabled.base = phase.base;
                    cabled.label = phase.label;
                    Step first{"late-bit"};
                    first.arrival = bit;
                    size_t offsets = ring_offsets.size();
                    RunResult r = Run(lagged, cabled, {{"pass", &c}, first, {"pass", &c}, {"late-bit"}, {"pass", &c},
                                                       {"tag-errors"}}).execute();
                    verdict.check(r.ran, "run completes");
                    results.push_back({phase.label, r.latencies, ring_offsets.size() > offsets ? ring_offsets.back() : -1});
                }
                judge_steps(results, options.latency_limit, options.ring_offset >= 0);
            } else if (sc == "resets") {
                std::vector<Step> steps = {{"pass", &c}};
                for (int d = 0; d < 4; d++) {
                    steps.push_back({"reset", nullptr, 0, d});
                    steps.push_back({"pass", &c});
                }
                record(Run(options, plan, steps).execute());
            } else {
                verdict.fail("unknown scenario " + sc);
                break;
            }
        }
    }

    // latency-phase and bit-step time each arrival phase in afresh and judge the read offset per
    // run. r1 does too, and with every link at offset 0 its latency may differ between phases
    // only by the read offset's step for a start bit late in its window.
    bool phased = options.scenario == "latency-phase" || options.scenario == "bit-step" || options.scenario == "r1";
    if (!ring_offsets.empty() && !phased) {
        bool same = std::all_of(ring_offsets.begin(), ring_offsets.end(), [&](int r) { return r == ring_offsets[0]; });
        verdict.check(same, "ring read offset identical in every run");
        std::printf("ring read offset %d in %zu runs%s\n", ring_offsets[0], ring_offsets.size(), same ? "" : " (varies)");
    }
    if (options.scenario == "r1" && !past_read.empty()) {
        bool same = std::all_of(past_read.begin(), past_read.end(), [&](int l) { return l == past_read[0]; });
        verdict.check(same && past_read.size() == latencies.size(), "latency less the read offset identical in every pass");
        std::printf("latency %d crossings plus the read offset in %zu passes%s\n", past_read[0], past_read.size(),
                    same ? "" : " (varies)");
        for (size_t n = 0; n < ring_offsets.size(); n++)
            verdict.check(ring_offsets[n] == 4 || ring_offsets[n] == 5,
                          "read offset " + std::to_string(ring_offsets[n]) + " of run " + std::to_string(n + 1) +
                              " is 4 or 5 with every link at offset 0");
    } else if (!latencies.empty()) {
        bool same = std::all_of(latencies.begin(), latencies.end(), [&](int l) { return l == latencies[0]; });
        verdict.check(same, "latency identical in every pass");
        std::printf("latency %d crossings in %zu passes%s\n", latencies[0], latencies.size(), same ? "" : " (varies)");
    }
    std::printf("%d passed, %d failed\n", verdict.passed, verdict.failed);
    return verdict.failed == 0 && verdict.passed > 0 ? 0 : 1;
}
