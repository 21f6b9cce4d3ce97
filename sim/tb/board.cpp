// Top-level testbench of tau_top: event loop, pins, host bus and readout capture
#include "board.h"
#include "Vtb_top__Dpi.h"

#include <algorithm>
#include <cstdio>
#include <unistd.h>

#ifdef TB_TRACE
#include "verilated_fst_c.h"
#endif

// DTACK* is open drain on the bus: where the design gives it an enable, released means high
template <class T>
static auto dtack_low(T* top, int) -> decltype(top->vme_dtack_n__en, bool()) {
    return top->vme_dtack_n__en && !top->vme_dtack_n;
}
template <class T>
static bool dtack_low(T* top, long) {
    return !top->vme_dtack_n;
}

Board::Board(const BoardOptions& opts)
    : options(opts), random(opts.seed), gearing_random(mix_hash(opts.seed, 0x6EA2, 5)) {
    registry.cells.clear();
    registry.plls.clear();
    registry.oddr.clear();
    context.reset(new VerilatedContext);
    context->randReset(2);
    context->randSeed((int)(opts.seed & 0x7FFFFFFF));
    top.reset(new Vtb_top(context.get()));
    osc.set(opts.osc_ppm, opts.osc_phase);
    links.seed = opts.seed;
    links.window = opts.window;
    for (int p = 0; p < PAIRS; p++)
        out[p].pair = p;

    registry.divider_start = [this](const std::string& name) {
        const std::string& mode = options.divider_start;
        int late = mode == "late" ? 1 : mode == "early" ? 0 : mode == "alternate" ? (alternate++ & 1)
                                                                                   : (int)(random() & 1);
        if (options.verbose)
            std::printf("  %9.1f ns  %s starts on the %s edge\n", to_ns(now), name.c_str(),
                        late ? "second" : "first");
        return late;
    };

    // A gearing released while its edge clock runs starts in either word phase. Its own
    // generator keeps the other random choices of a seed as they were.
    registry.gearing_start = [this](const std::string& name) {
        const std::string& mode = options.gearing_start;
        int shifted = mode == "shifted" ? 1 : mode == "aligned" ? 0 : (int)(gearing_random() & 1);
        if (options.verbose)
            std::printf("  %9.1f ns  %s released with its edge clock running, %s word phase\n", to_ns(now),
                        name.c_str(), shifted ? "shifted" : "documented");
        return shifted;
    };
}

Board::~Board() {
#if VM_COVERAGE
    static int runs = 0;
    if (!options.coverage.empty())
        context->coveragep()->write((options.coverage + "." + std::to_string(getpid()) + "." + std::to_string(runs++)).c_str());
#endif
#ifdef TB_TRACE
    if (trace_handle) {
        static_cast<VerilatedFstC*>(trace_handle)->close();
        delete static_cast<VerilatedFstC*>(trace_handle);
    }
#endif
    top->final();
}

void Board::start() {
#ifdef TB_TRACE
    if (!options.trace.empty()) {
        context->traceEverOn(true);
        VerilatedFstC* fst = new VerilatedFstC;
        top->trace(fst, 99);
        fst->open(options.trace.c_str());
        trace_handle = fst;
    }
#endif
    top->clk_bunch = 0;
    top->clk_osc = 0;
    top->vme_sysreset_n = 0;
    top->vme_ds0_n = 1;
    top->vme_write_n = 1;
    top->vme_a = 0;
    top->vme_d = 0xFFFF;
    top->l1a = 0;
    top->bcr = 0;
    top->ga_slot = options.ga_slot;
    top->ga_crate = options.ga_crate;
    top->lnk_l = 0;
    top->lnk_r = 0;
    top->eval();

    for (auto& pll : registry.plls) {
        pll->settings = options.pll;
        pll->settings.seed = options.seed;
        if (options.pll_phase_error.count(pll->index))
            pll->settings.phase_error = options.pll_phase_error.at(pll->index);
        if (options.pll_lock_delay.count(pll->index))
            pll->settings.lock_delay = options.pll_lock_delay.at(pll->index);
    }
    map_delay_cells();
    if (options.verbose)
        describe_cells();
}

// DELAYF cells are matched to their links by driving each pin with its link number, bit by
// bit, and reading back what every DELAYF sees on its A input.
void Board::map_delay_cells() {
    std::vector<int> seen(registry.cells.size(), 0);
    for (int b = 0; b < 6; b++) {
        uint32_t left = 0, right = 0;
        for (int n = 0; n < LINKS; n++)
            if (((n + 1) >> b) & 1)
                (n < 18 ? left : right) |= 1u << (n % 18);
        top->lnk_l = left;
        top->lnk_r = right;
        top->eval();
        for (size_t i = 0; i < registry.cells.size(); i++) {
            if (registry.cells[i].kind != 1)
                continue;
            svSetScope(registry.cells[i].scope);
            if (ecp5_delayf_probe() & 1)
                seen[i] |= 1 << b;
        }
    }
    top->lnk_l = 0;
    top->lnk_r = 0;
    top->eval();
    for (size_t i = 0; i < registry.cells.size(); i++) {
        if (registry.cells[i].kind != 1)
            continue;
        int link = seen[i] - 1;
        if (link < 0 || link >= LINKS || links.timing[link].delayf >= 0) {
            verdict.fail("DELAYF " + registry.cells[i].name + " is not on exactly one input pin");
            continue;
        }
        registry.cells[i].link = link;
        links.timing[link].delayf = (int)i;
    }
}

void Board::describe_cells() const {
    int counts[6] = {0, 0, 0, 0, 0, 0};
    for (const auto& c : registry.cells)
        counts[c.kind]++;
    std::printf("cells: %d DELAYF, %d CLKDIVF, %d EHXPLLL, %d ODDRX2F, %d IDDRX2F\n", counts[1], counts[2],
                (int)registry.plls.size(), counts[4], counts[5]);
    for (const auto& pll : registry.plls) {
        std::printf("  PLL %d %s:", pll->index, pll->name.c_str());
        for (int i = 0; i < 4; i++)
            if (pll->enabled(i))
                std::printf(" out%d /%d", i, pll->divider(i));
        std::printf("\n");
    }
}

// Accept and BCR pulses last one crossing. The sender launches each on the bunch-clock edge
// before the one that takes it into the bunch domain, with a clock-to-out of 3 ns, so the
// board's falling-edge capture sees it half a crossing after the launch. A pulse is named
// by the crossing that the taking edge starts.
const Tick TRIGGER_CLOCK_TO_OUT = ns(3.0);

bool Board::pulse_level(const std::set<int64_t>& crossings, Tick t, bool orbit) const {
    int64_t k = floor_div(t - bunch.phase + CROSSING - TRIGGER_CLOCK_TO_OUT, CROSSING);
    if (crossings.count(k))
        return true;
    return orbit && orbit_first >= 0 && k >= orbit_first && floor_mod(k - orbit_first, ORBIT) == 0;
}

bool Board::l1a_level(Tick t) const { return pulse_level(l1a_crossings, t, false); }
bool Board::bcr_level(Tick t) const { return pulse_level(bcr_crossings, t, true); }

Tick Board::next_pulse_change(Tick after) const {
    int64_t k = floor_div(after - bunch.phase + CROSSING - TRIGGER_CLOCK_TO_OUT, CROSSING);
    std::vector<int64_t> candidates;
    for (const std::set<int64_t>* crossings : {&l1a_crossings, &bcr_crossings}) {
        auto it = crossings->upper_bound(k);
        if (it != crossings->end())
            candidates.push_back(*it);
        if (crossings->count(k))
            candidates.push_back(k + 1);
    }
    if (orbit_first >= 0) {
        int64_t next = k + 1 <= orbit_first ? orbit_first
                                            : orbit_first + (floor_div(k - orbit_first, ORBIT) + 1) * ORBIT;
        candidates.push_back(next);
        candidates.push_back(k + 1);
    }
    std::sort(candidates.begin(), candidates.end());
    for (int64_t i : candidates) {
        Tick t = bunch.phase - CROSSING + TRIGGER_CLOCK_TO_OUT + i * CROSSING;
        if (i > k && (l1a_level(t) != l1a_level(t - 1) || bcr_level(t) != bcr_level(t - 1)))
            return t;
    }
    return NEVER;
}

void Board::step() {
    if (halted)
        return;
    Tick t = std::min(bunch.next_change(now), osc.next_change(now));
    for (auto& pll : registry.plls)
        t = std::min(t, pll->next_event());
    t = std::min(t, vme.next);
    t = std::min(t, other.next);
    t = std::min(t, next_pulse_change(now));
    now = t;
    context->time(now);
    if (now > options.time_limit) {
        verdict.fail("time-out: the run reached " + std::to_string(to_ns(now) / 1e6) + " ms of simulated time");
        halted = true;
        return;
    }

    // Inputs at this instant
    bool pll_edge = false;
    for (auto& pll : registry.plls) {
        pll->advance(now);
        if (pll->dirty) {
            pll->push_and_sense(now);
            pll_edge = true;
        }
    }
    if (vme.next <= now)
        vme_action();
    if (other.next <= now) {
        other.dtack = other.pending;
        other.answered += other.dtack;
        other.next = NEVER;
    }
    top->clk_bunch = bunch.level_at(now);
    top->clk_osc = osc.level_at(now);
    top->l1a = l1a_level(now);
    top->bcr = bcr_level(now);
    top->vme_sysreset_n = !sysreset;
    top->vme_ds0_n = vme.ds_n;
    top->vme_write_n = !vme.write;
    top->vme_a = ((uint32_t)(vme.slot < 0 ? options.ga_slot : vme.slot) << 18 | vme.address) & 0x7FFFFF;
    drive_vme_data();

    // Link pins matter only where an edge clock can sample them
    if (pll_edge) {
        uint32_t left = 0, right = 0;
        for (int n = 0; n < LINKS; n++)
            if (links.sample(n, now))
                (n < 18 ? left : right) |= 1u << (n % 18);
        top->lnk_l = left;
        top->lnk_r = right;
    }

    uint32_t ro_d = top->ro_d;
    bool ro_dav = top->ro_dav;
    registry.oddr_edges = 0;
    top->eval();
    evals++;
#ifdef TB_TRACE
    if (trace_handle)
        static_cast<VerilatedFstC*>(trace_handle)->dump((uint64_t)now);
#endif
    if (context->gotFinish()) {
        verdict.fail("the design called $finish at " + std::to_string(to_ns(now)) + " ns");
        halted = true;
        return;
    }

    // Outputs of this instant
    registry.pin_bunch = top->clk_bunch;
    registry.pin_osc = top->clk_osc;
    for (auto& pll : registry.plls)
        pll->push_and_sense(now);
    if (registry.oddr_edges > 0) {
        if (registry.oddr_edges != (int)registry.oddr.size() && oddr_mismatch++ == 0)
            verdict.note("output serializers do not share one edge clock");
        for (int p = 0; p < PAIRS; p++)
            out[p].push((top->out_p >> p) & 1, now);

        // The four serializers share one edge clock, so every framed pair must start its
        // frames on the same bit. A gearing that came up in the other word phase does not.
        int first = -1, first_pair = -1;
        for (int p = 0; p < PAIRS; p++) {
            if (out[p].phase < 0)
                continue;
            int bit = (int)(out[p].next_start % 12);
            if (first < 0) {
                first = bit;
                first_pair = p;
            } else if (bit != first && pair_skew++ == 0) {
                verdict.fail("output pairs " + std::to_string(first_pair) + " and " + std::to_string(p) +
                             " frame on bits " + std::to_string(first) + " and " + std::to_string(bit) +
                             " of 12 at " + std::to_string(to_ns(now)) + " ns");
            }
        }
    }
    vme_observe();
    bool strobe = top->ro_strobe;
    if (strobe && !prev_ro_strobe && ro_dav)
        readout.push_back({(int)(ro_d & 0xFFFFF), now});
    prev_ro_strobe = strobe;
}

void Board::run_until(Tick t) {
    while (now < t && !halted)
        step();
}

// Host bus
// Address and WRITE* are set first, DS0* follows after the setup time, and the master waits
// for DTACK*, holds, releases DS0* and waits for DTACK* to be released. The external data
// transceiver is modelled from the buffer controls, and an undriven bus reads all ones.

void Board::drive_vme_data() {
    bool into_fpga = !top->vme_buf_oe_n && !top->vme_buf_dir;
    top->vme_d = (into_fpga && vme.write && vme.phase != VmeMaster::IDLE) ? vme.data : 0xFFFF;
}

// The master's fields are set from now on, and DS0* falls at the strobe time
void Board::vme_start(bool write, uint32_t address, uint16_t data, Tick strobe, int slot) {
    vme.slot = slot;
    vme.write = write;
    vme.address = address;
    vme.data = data;
    vme.done = false;
    vme.timed_out = false;
    vme.phase = VmeMaster::SETUP;
    vme.next = strobe;
}

void Board::vme_action() {
    switch (vme.phase) {
    case VmeMaster::SETUP:
        vme.ds_n = false;
        vme.strobe_time = now;
        if (other.present && vme.slot >= 0 && vme.slot != options.ga_slot) {
            other.pending = true;
            other.next = now + other.answer;
        }
        vme.phase = VmeMaster::WAIT_ACK;
        vme.next = now + vme.bus_timer;
        break;
    case VmeMaster::WAIT_ACK:
        vme.timed_out = true;
        vme.ds_n = true;
        other_release();
        vme.phase = VmeMaster::GAP;
        vme.next = now + vme.gap;
        break;
    case VmeMaster::HOLD:
        vme.ds_n = true;
        other_release();
        vme.release_time = now;
        vme.phase = VmeMaster::WAIT_RELEASE;
        vme.next = now + vme.bus_timer;
        break;
    case VmeMaster::WAIT_RELEASE:
        vme.timed_out = true;
        vme.phase = VmeMaster::GAP;
        vme.next = now + vme.gap;
        break;
    case VmeMaster::GAP:
        vme.phase = VmeMaster::IDLE;
        vme.next = NEVER;
        vme.done = true;
        vme.write = false;
        break;
    default:
        vme.next = NEVER;
    }
}

// The other board lets DTACK* go a little after DS0* rises, and one that has not answered yet
// stays quiet
void Board::other_release() {
    if (other.dtack || other.next != NEVER) {
        other.pending = false;
        other.next = now + other.release;
    }
}

void Board::vme_observe() {
    bool low = dtack_low(top.get(), 0) || other.dtack;
    bool own = vme.slot < 0 || vme.slot == options.ga_slot;
    if (vme.phase == VmeMaster::WAIT_ACK && low) {
        Tick ack = now - vme.strobe_time;
        if (own && vme.counted) {
            (vme.write ? vme.write_acks : vme.read_acks).push_back(ack);
            if (ack > (vme.write ? vme.write_limit : vme.read_limit))
                vme.slow.push_back({vme.write, vme.address, vme.strobe_time, ack});
        }
        if (!vme.write && own) {
            bool driven = !top->vme_buf_oe_n && top->vme_buf_dir && top->vme_d__en == 0xFFFF;
            vme.read_data = driven ? top->vme_d__out : 0xFFFF;
            if (!driven)
                verdict.fail("read of word " + std::to_string(vme.address) + " acknowledged without driving the data bus");
        } else if (!vme.write) {
            vme.read_data = 0xFFFF;  // the other board's data are not modelled
        }
        vme.phase = VmeMaster::HOLD;
        vme.next = now + vme.hold;
    } else if (vme.phase == VmeMaster::WAIT_RELEASE && !low) {
        vme.releases.push_back(now - vme.release_time);
        vme.phase = VmeMaster::GAP;
        vme.next = now + vme.gap;
    }
}

bool Board::vme_write(uint32_t address, uint16_t data) {
    vme_start(true, address, data, now + vme.setup);
    while (!vme.done && !halted)
        step();
    if (vme.timed_out)
        verdict.fail("bus timeout writing word " + std::to_string(address));
    return !vme.timed_out && !halted;
}

// DS0* falls exactly at the strobe time, which lies beyond the setup time from now
bool Board::vme_write_at(Tick strobe, uint32_t address, uint16_t data) {
    run_until(strobe - vme.setup);
    vme_start(true, address, data, std::max(strobe, now + 1));
    while (!vme.done && !halted)
        step();
    if (vme.timed_out)
        verdict.fail("bus timeout writing word " + std::to_string(address));
    return !vme.timed_out && !halted;
}

bool Board::vme_read(uint32_t address, uint16_t& data) {
    vme_start(false, address, 0, now + vme.setup);
    while (!vme.done && !halted)
        step();
    data = vme.read_data;
    if (vme.timed_out)
        verdict.fail("bus timeout reading word " + std::to_string(address));
    return !vme.timed_out && !halted;
}
