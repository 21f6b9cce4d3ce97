// Top-level testbench of tau_top: the board around the DUT
#pragma once

#include <set>

#include "Vtb_top.h"
#include "harness.h"
#include "verilated.h"

struct BoardOptions {
    uint64_t seed = 1;
    double osc_ppm = 50.0;
    Tick osc_phase = ns(7.3);
    int ga_slot = 5;
    int ga_crate = 1;
    std::string divider_start = "random";  // early, late, random or alternate
    std::string gearing_start = "random";  // gearing released with ECLK running: aligned, shifted or random
    PllSettings pll;
    std::map<int, Tick> pll_phase_error;  // per PLL index
    std::map<int, Tick> pll_lock_delay;
    Tick link_jitter = ps(30);
    double drift_ps_per_us = 2.0;
    Tick drift_amplitude = ps(120);
    Tick window = ps(40);
    std::string trace;  // FST trace file, empty for none
    std::string coverage;  // coverage data file prefix, empty for none
    bool verbose = false;
    Tick time_limit = ns(50e6);  // a run that gets this far is stopped and fails
};

class Board {
public:
    explicit Board(const BoardOptions& options);
    ~Board();

    BoardOptions options;
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vtb_top> top;
    Tick now = 0;
    int64_t evals = 0;

    BunchClock bunch;
    Oscillator osc;
    LinkStreams links;
    OutputPair out[PAIRS];
    VmeMaster vme;
    OtherBoard other;
    std::set<int64_t> l1a_crossings;
    std::set<int64_t> bcr_crossings;
    int64_t orbit_first = -1;  // crossing of the first orbit BCR, -1 for none
    std::vector<Captured> readout;
    bool sysreset = true;
    bool halted = false;
    int oddr_mismatch = 0;
    int pair_skew = 0;  // edge instants at which framed output pairs disagree
    std::mt19937_64 random;

    void start();
    void step();
    void run_until(Tick t);
    bool run_crossings(int64_t count) {
        run_until(now + count * CROSSING);
        return !halted;
    }
    int64_t crossing_at(Tick t) const { return floor_div(t - bunch.phase, CROSSING); }
    int64_t crossing() const { return crossing_at(now); }
    Tick crossing_start(int64_t k) const { return bunch.phase + k * CROSSING; }

    void vme_start(bool write, uint32_t address, uint16_t data, Tick strobe, int slot = -1);
    bool vme_write(uint32_t address, uint16_t data);
    bool vme_write_at(Tick strobe, uint32_t address, uint16_t data);
    bool vme_read(uint32_t address, uint16_t& data);
    void describe_cells() const;

private:
    bool l1a_level(Tick t) const;
    bool bcr_level(Tick t) const;
    bool pulse_level(const std::set<int64_t>& crossings, Tick t, bool orbit) const;
    Tick next_pulse_change(Tick after) const;
    void vme_action();
    void vme_observe();
    void other_release();
    void drive_vme_data();
    void map_delay_cells();
    uint32_t prev_ro_d = 0;
    bool prev_ro_dav = false;
    bool prev_ro_strobe = false;
    int alternate = 0;
    std::mt19937_64 gearing_random;
    void* trace_handle = nullptr;
};
