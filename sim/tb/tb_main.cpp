// Top-level testbench of tau_top: cases, scenarios and checks
#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "board.h"
#include "registers.h"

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
    std::map<std::string, long> config;
    std::vector<std::pair<int, int>> thresholds;
    std::vector<uint16_t> params;
    std::vector<std::array<uint16_t, LINKS>> links;
    std::vector<std::array<uint16_t, PAIRS>> frames;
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
    lines.clear();
    ok &= read_lines(dir + "/expect_frames.txt", lines, true);
    for (const std::string& line : lines) {
        if (!parse_hex_row(line, PAIRS, values)) {
            verdict.fail(dir + "/expect_frames.txt: bad line \"" + line + "\"");
            return false;
        }
        std::array<uint16_t, PAIRS> row;
        for (int p = 0; p < PAIRS; p++)
            row[p] = (uint16_t)values[p];
        c.frames.push_back(row);
    }
    if (c.frames.size() != c.links.size()) {
        verdict.fail(dir + ": expect_frames.txt and links.txt differ in length");
        ok = false;
    }
    lines.clear();
    ok &= read_lines(dir + "/accepts.txt", lines, true);
    for (const std::string& line : lines)
        c.accepts.push_back(std::atoi(line.c_str()));
    lines.clear();
    ok &= read_lines(dir + "/expect_readout.txt", lines, true);
    for (const std::string& line : lines)
        c.readout.push_back((int)std::strtol(line.c_str(), nullptr, 16));
    lines.clear();
    if (read_lines(dir + "/params.txt", lines, false)) {
        for (const std::string& line : lines)
            c.params.push_back((uint16_t)std::strtol(line.c_str(), nullptr, 16));
        if (c.params.size() != 336) {
            verdict.fail(dir + "/params.txt does not hold 336 words");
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
    double ready_us = 6000;
    double loss_us = 1500;
    double idle_after_us = 1250;
    int lock_time_us = 10;
    int ring_offset = -1;
    double settle_us = 0;
    int boundary = -1;
    bool boundary_edge = false;
    int return_time_us = 20;
};

static void usage() {
    std::printf(
        "usage: Vtb_top [options] CASE_DIR...\n"
        "  --scenario S        cases (default), r1 (arrival phase sweep), r2 (multiplexing on\n"
        "                      every link), r3 (cable skews and timing-in), clockloss (bunch\n"
        "                      clock lost twice), glitch (a runt, then a missing pulse),\n"
        "                      resets (each domain reset alone in mid-traffic), swap (bank\n"
        "                      swap from the first case's parameters to the second's),\n"
        "                      sequence (all cases one after another in one run, each with\n"
        "                      its own settings and parameters),\n"
        "                      relock (PLL phase errors over +-12 ns and both divider start\n"
        "                      edges, each taken at a relock),\n"
        "                      relock-fixed (five relocks at PLL phase errors fixed from\n"
        "                      power-up, the array PLL 11.5 ns either side of the link PLL,\n"
        "                      both divider start edges)\n"
        "  --phases N          phase steps per crossing for r1 (default 10)\n"
        "  --seed N            random seed (default 1)\n"
        "  --expect-latency N  pin-to-pin latency that every pass must show\n"
        "  --osc-ppm X         oscillator offset from the bunch clock (default 50)\n"
        "  --jitter-ps X       peak link jitter (default 30)\n"
        "  --drift X           link drift in ps per us (default 2)\n"
        "  --divider-start M   early, late, random or alternate CLKDIVF start edge\n"
        "  --gearing-start M   aligned, shifted or random word phase of a gearing released with\n"
        "                      its edge clock running\n"
        "  --pll-error [I:]PS  PLL phase error, for PLL I or all (default 150)\n"
        "  --pll-lock-us X     PLL lock delay (default 3)\n"
        "  --pll-unlock-us X   LOCK falls this long after the reference stops (default 2)\n"
        "  --pll-step M        unlock (default) or keep: LOCK when the reference steps in phase\n"
        "  --boundary B        boundary of every link: a bit time, or edge for the bunch-clock edge\n"
        "                      as the link sees it; by default six bits from its arrival bit\n"
        "                      (edge in scenario r1)\n"
        "  --settle-us X       extra wait after the links report aligned again (default 0)\n"
        "  --ring-offset N     RING_OFFSET to use; by default 4 plus the largest link offset\n"
        "  --lock-time-us N    LOCK_TIME written at power-up, 0 to keep the reset value (default 10)\n"
        "  --return-time-us N  RETURN_TIME written at power-up, 0 to keep it (default 20)\n"
        "  --loss-us X         first clock loss (default 1500, the second is a third of it)\n"
        "  --idle-after-us X   idle frames required from this long into a loss (default 1250)\n"
        "  --ready-us X        time the board gets to become ready (default 6000)\n"
        "  --max-ms X          simulated time after which a run stops and fails (default 50)\n"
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
        else if (a == "--pll-step")
            o.board.pll.unlock_on_step = value() != "keep";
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

// One run: power-up, setup and timing-in, then passes of cases with disturbances between

struct LinkPlan {
    std::array<Tick, LINKS> base;
    std::string label;
};

struct Step {
    std::string kind;  // pass, clockloss, runt, missing, reset
    const CaseData* kase = nullptr;
    Tick length = 0;
    int domain = 0;
    std::vector<Tick> pll_errors;  // new PLL phase errors, taken at the relock that the reset causes
};

struct RunResult {
    bool ran = false;
    std::vector<int> latencies;  // earliest link, one per pass
};

static std::vector<int> ring_offsets;  // read offset chosen in each run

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
    int pass_number = 0;
    size_t accepts_sent = 0;
    int64_t not_before = 0;
    int64_t xnum_offset = 0;  // rough xnum of harness crossing k is k + xnum_offset
    RunResult result;

    // The preset comes with the slot (ga_slot mod 4), so a case on a preset needs no LOAD
    static BoardOptions board_options(const Options& o, const std::vector<Step>& steps) {
        BoardOptions b = o.board;
        for (const Step& step : steps)
            if (step.kase) {
                b.ga_slot = 8 + (int)step.kase->config.at("preset") % 4;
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
    bool power_up();
    bool wait_ready();
    bool configure(const CaseData& c, bool first);
    bool retrain();
    bool spy_capture(int start_x, std::array<int, LINKS>& entry, double limit_us);
    bool timing_in();
    bool calibrate();
    bool pass();
    bool disturb(const Step& step);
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
        {"ARRAY_STAT", reg::ARRAY_STAT}, {"BCR_ERR", reg::BCR_ERR}};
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

bool Run::power_up() {
    board.sysreset = true;
    board.run_until(ns(1000));
    board.sysreset = false;
    orbit_start = board.crossing() + 20;
    board.orbit_first = orbit_start;
    board.run_until(ns(2000));

    // The oscillator domain comes out of reset some time after SYSRESET*, and the first read
    // is answered once it has. Acknowledge times are counted from the first answer on.
    uint16_t value = 0;
    Tick released = ns(1000);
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
    return wait_ready();
}

// Ready: sequencer running with traffic enabled, every domain up, every link aligned and trained
bool Run::wait_ready() {
    uint16_t value = 0;
    Tick start = board.now;
    if (!poll(reg::SEQ, value, [](uint16_t v) { return (v & 15) == reg::STATE_RUNNING && (v & 64); },
              options.ready_us, "the board becomes ready"))
        return false;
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

bool Run::configure(const CaseData& c, bool first) {
    kase = &c;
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
    ok = ok && write(reg::RO_ENABLE, 1);
    if (!ok)
        return false;

    uint16_t value = 0;
    int preset = (int)c.config.at("preset");
    if (first && c.params.empty()) {
        ok = read(reg::SEQ, value);
        verdict.check(ok && (value & 128), where() + ": preset " + std::to_string(preset) + " loaded at power-up");
        return ok;
    }

    // Own parameter set (or another preset) into the shadow bank, then a swap
    if (!c.params.empty())
        for (size_t w = 0; w < c.params.size() && ok; w++)
            ok = write(reg::STAGING((int)w), c.params[w]);
    ok = ok && read(reg::ARRAY_STAT, value);
    int shadow = ((value >> 1) & 1) ^ 1;
    int source = c.params.empty() ? 4 + preset : 0;
    ok = ok && write(reg::LOAD, (uint16_t)(shadow << 4 | source << 5)) && read(reg::LOAD, value);
    int sequence = value & 15;
    ok = ok && poll(reg::ARRAY_STAT, value,
                    [&](uint16_t v) { return v != reg::DEAD && ((v >> 2) & 15) == sequence && !(v & 64); }, 500,
                    "the parameter load completes");
    ok = ok && write(reg::BANK, (uint16_t)shadow);
    ok = ok && poll(reg::ARRAY_STAT, value,
                    [&](uint16_t v) { return v != reg::DEAD && (v & 1) && ((v >> 1) & 1) == shadow; }, 500,
                    "the bank swap completes");
    progress("parameters in bank " + std::to_string(shadow));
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
// read offset is brought down to the smallest at which every link still arrives in time.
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
    board.links.pattern = [](int, int64_t crossing) { return make_word((uint64_t)floor_mod(crossing, 255) + 1); };
    std::array<int, LINKS> entry;
    ok = write(reg::RING_OFFSET, 7) && board.run_crossings(40) &&
         spy_capture(0, entry, 1000.0 * (4096 + 2 * reg::SPY_ENTRIES) * 25 / 1e6 + 20);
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
        ahead[n] = (int)floor_mod(count[n] - count[0] + 127, 255) - 127;
        most = std::max(most, ahead[n]);
    }
    std::string offsets;
    int largest = 0;
    for (int n = 0; n < LINKS && ok; n++) {
        int offset = most - ahead[n];
        verdict.check(offset >= 0 && offset <= 3, where() + ": link " + std::to_string(n) + " needs offset " +
                                                      std::to_string(offset) + ", within 0 to 3");
        offsets += " " + std::to_string(offset);
        largest = std::max(largest, offset);
        ok = write(reg::LINK(n), (uint16_t)(1 | boundary[n] << 1 | (offset & 3) << 5));
    }
    progress("offsets" + offsets);

    // Ring read offset: the given one, or 4 plus the largest link offset, the smallest
    // that doc/design.rst derives safe over the whole PLL phase range; every link's
    // count must then come through in the same slot
    int chosen = options.ring_offset >= 0 ? options.ring_offset : 4 + largest;
    ok = ok && write(reg::RING_OFFSET, (uint16_t)chosen) && board.run_crossings(60) &&
         spy_capture((int)floor_mod(board.crossing() + xnum_offset + 200, 4096), entry, 200);
    for (int n = 0; n < LINKS && ok; n++)
        if (entry[n] != entry[0] || entry[n] == 0) {
            chosen = -1;
            break;
        }
    board.links.pattern = nullptr;
    if (!ok)
        return false;
    if (chosen < 0) {
        verdict.fail(where() + ": no ring read offset brings every link");
        return false;
    }
    ring_offsets.push_back(chosen);
    std::printf("  %s: ring read offset %d\n", where().c_str(), chosen);
    ok = write(reg::RING_OFFSET, (uint16_t)chosen);
    board.run_crossings(60);
    snapshot("timed in");
    return ok;
}

// The tag of the earliest links is their arrival crossing, give or take a crossing of the
// boundary. The crossing number that the output frame of a marker carries picks the one
// tag shift (of eight around it) that the board uses.
bool Run::calibrate() {
    int64_t marker = board.crossing() + 20;
    board.links.words[marker] = marker_words();
    int64_t pin = INT64_MAX;
    for (int n = 0; n < LINKS; n++)
        pin = std::min(pin, board.links.pin_crossing(n, marker));
    board.run_until(board.crossing_start(pin + timing.latency_limit + 10));
    board.links.words.clear();
    for (int64_t k = pin; k <= pin + timing.latency_limit + 8; k++) {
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
                tag_shift = shift;
        std::printf("  %s: calibration marker out after %lld crossings, tag shift %lld\n", where().c_str(),
                    (long long)(k - pin), (long long)tag_shift);
        return true;
    }
    verdict.fail(where() + ": calibration marker never reached the outputs");
    return false;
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
    verdict.check(latency <= timing.latency_limit, where() + ": latency " + std::to_string(latency) +
                                                       " within the limit of " +
                                                       std::to_string(timing.latency_limit) + " crossings");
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
// bunch number, at least 60 crossings ahead, and the latency marker goes 30 crossings before it.
bool Run::pass() {
    int64_t first = std::max(board.crossing() + 60, not_before + 30);
    while (bcn_of(first + tag_shift) != kase->config.at("first_bcn"))
        first++;
    board.run_until(board.crossing_start(first - 50));
    progress("pass of " + kase->name);
    int64_t marker = first - 30;
    board.links.words[marker] = marker_words();
    for (size_t c = 0; c < kase->links.size(); c++)
        board.links.words[first + (int64_t)c] = kase->links[c];
    int latency = (int)kase->config.at("accept_latency");
    for (int c : kase->accepts)
        board.l1a_crossings.insert(first + c + tag_shift + latency + timing.l1a_extra);
    size_t readout_from = board.readout.size();

    int64_t end = first + (int64_t)kase->links.size() + 60 + 110 * (int64_t)kase->accepts.size() + latency;
    board.run_until(board.crossing_start(end));
    if (board.halted)
        return false;
    check_outputs(first, marker);
    check_readout(readout_from);
    accepts_sent += kase->accepts.size();
    board.links.words.clear();
    return true;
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
    uint16_t value = 0;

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
    if (!wait_ready())
        return false;
    background_traffic(false);

    // The next pass waits for an orbit signal after the return, so that the bunch number is
    // right again
    not_before = orbit_start + (floor_div(board.crossing() - orbit_start, ORBIT) + 1) * ORBIT + 40;
    return true;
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
    board.start();
    progress("power-up");
    if (board.halted || !power_up())
        return result;
    int passes = 0;
    for (const Step& step : steps) {
        pass_number = passes;
        if (step.kind != "pass") {
            if (!disturb(step))
                return result;
            continue;
        }
        if (kase != step.kase && !configure(*step.kase, passes == 0))
            return result;
        if (passes == 0 && (!timing_in() || !calibrate()))
            return result;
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
    if (options.cases.empty()) {
        usage();
        verdict.fail("no case folder given");
    }

    std::vector<CaseData> cases;
    for (const std::string& dir : options.cases) {
        CaseData c;
        if (load_case(dir, c))
            cases.push_back(c);
    }

    std::vector<int> latencies;
    auto record = [&](const RunResult& r) {
        for (int latency : r.latencies) {
            latencies.push_back(latency);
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
    } else if (sc == "sequence" || sc == "swap") {
        std::vector<Step> steps;
        for (const CaseData& c : cases)
            steps.push_back({"pass", &c});
        if (steps.size() < 2)
            verdict.fail("the " + sc + " scenario needs two cases or more");
        else
            record(Run(options, plan, steps).execute());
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

    if (!ring_offsets.empty()) {
        bool same = std::all_of(ring_offsets.begin(), ring_offsets.end(), [&](int r) { return r == ring_offsets[0]; });
        verdict.check(same, "ring read offset identical in every run");
        std::printf("ring read offset %d in %zu runs%s\n", ring_offsets[0], ring_offsets.size(), same ? "" : " (varies)");
    }
    if (!latencies.empty()) {
        bool same = std::all_of(latencies.begin(), latencies.end(), [&](int l) { return l == latencies[0]; });
        verdict.check(same, "latency identical in every pass");
        std::printf("latency %d crossings in %zu passes%s\n", latencies[0], latencies.size(), same ? "" : " (varies)");
    }
    std::printf("%d passed, %d failed\n", verdict.passed, verdict.failed);
    return verdict.failed == 0 && verdict.passed > 0 ? 0 : 1;
}
