// DPI side of the ECP5 cell models and the harness's PLL
#include <algorithm>
#include <cstdio>

#include "Vtb_top__Dpi.h"
#include "harness.h"

CellRegistry registry;

// Cell kinds as the models pass them to ecp5_cell_attach
enum { KIND_DELAYF = 1, KIND_CLKDIVF = 2, KIND_PLL = 3, KIND_ODDR = 4, KIND_IDDR = 5 };

extern "C" int ecp5_cell_attach(int kind) {
    svScope scope = svGetScope();
    registry.cells.push_back({kind, scope, svGetNameFromScope(scope)});
    int handle = (int)registry.cells.size();
    if (kind == KIND_ODDR)
        registry.oddr.push_back(handle - 1);
    return handle;
}

extern "C" void ecp5_delayf_tap(int handle, int tap) {
    if (handle > 0 && handle <= (int)registry.cells.size())
        registry.cells[handle - 1].tap = tap;
}

extern "C" int ecp5_clkdivf_start(int handle) {
    if (handle <= 0 || handle > (int)registry.cells.size() || !registry.divider_start)
        return 0;
    return registry.divider_start(registry.cells[handle - 1].name);
}

extern "C" int ecp5_gearing_start(int handle) {
    if (handle <= 0 || handle > (int)registry.cells.size() || !registry.gearing_start)
        return 0;
    return registry.gearing_start(registry.cells[handle - 1].name);
}

extern "C" void ecp5_oddr_edge(int) { registry.oddr_edges++; }

extern "C" int ecp5_pll_attach(int clki_div, int clkfb_div, int feedback, int enables, int op_div,
                               int os_div, int os2_div, int os3_div, int op_phase, int os_phase,
                               int os2_phase, int os3_phase) {
    svScope scope = svGetScope();
    int params[] = {clki_div, clkfb_div, feedback, enables, op_div, os_div, os2_div, os3_div,
                    op_phase, os_phase, os2_phase, os3_phase};
    int index = (int)registry.plls.size();
    registry.plls.emplace_back(new Pll(index, scope, svGetNameFromScope(scope), params));
    registry.cells.push_back({KIND_PLL, scope, svGetNameFromScope(scope)});
    return index + 1;
}

// PLL
// Time is counted in eighths of a VCO period (ticks below), so CPHASE and FPHASE are whole
// numbers. An output rises where (tick - offset) is a multiple of 8 DIV and falls half way.
// While locked, every PFD edge fixes where the feedback edge of the next PFD period falls
// (that edge plus the measured period plus the phase error), so a steady reference is
// followed exactly, also with a negative phase error.

Pll::Pll(int index, svScope scope, const std::string& name, const int* params)
    : name(name), index(index), scope(scope) {
    clki_div = std::max(1, params[0]);
    clkfb_div = std::max(1, params[1]);
    feedback = params[2];
    enables = params[3];
    for (int i = 0; i < 4; i++) {
        div8[i] = 8 * std::max(1, params[4 + i]);
        half8[i] = div8[i] / 2;
        offset8[i] = floor_mod(params[8 + i], div8[i]);
    }
    period8 = (int64_t)clkfb_div * div8[feedback];
}

double Pll::output_period_ns(int which) const {
    if (pfd_period <= 0)
        return 0;
    return to_ns((Tick)pfd_period) * div8[which] / (double)period8;
}

double Pll::time_of(int64_t tick) const {
    const Segment* use = &segments.front();
    for (const Segment& s : segments)
        if (s.tick <= tick)
            use = &s;
    return use->time + (tick - use->tick) * use->step;
}

int64_t Pll::boundary_after(int64_t tick) const {
    int64_t best = INT64_MAX;
    for (int i = 0; i < 4; i++) {
        if (!enabled(i))
            continue;
        int64_t next = offset8[i] + (floor_div(tick - offset8[i], half8[i]) + 1) * half8[i];
        best = std::min(best, next);
    }
    return best;
}

int Pll::levels_at(int64_t tick) const {
    int bits = 0;
    for (int i = 0; i < 4; i++)
        if (enabled(i) && floor_mod(tick - offset8[i], div8[i]) < half8[i])
            bits |= 1 << i;
    return bits;
}

Tick Pll::watchdog() const {
    if (state == IDLE || last_pfd < 0 || pfd_period <= 0)
        return NEVER;
    return last_pfd + std::max((Tick)(1.5 * pfd_period), settings.unlock_delay);
}

Tick Pll::next_event() const {
    Tick best = watchdog();
    if (lock_at >= 0)
        best = std::min(best, lock_at);
    if (state != IDLE && !segments.empty())
        best = std::min(best, (Tick)std::llround(time_of(next_tick)));
    return best;
}

void Pll::advance(Tick now) {
    if (state != IDLE && !segments.empty()) {
        while (std::llround(time_of(next_tick)) <= now) {
            int bits = levels_at(next_tick);
            if ((outputs & 16) && state == LOCKED) {
                for (int i = 0; i < 4; i++)
                    if ((bits >> i & 1) && !(outputs >> i & 1)) {
                        Tick t = std::llround(time_of(next_tick));
                        rises[i]++;
                        if (first_rise[i] < 0)
                            first_rise[i] = t;
                        last_rise[i] = t;
                        if (i == feedback && last_ref >= 0) {
                            Tick phase = t - last_ref;
                            if (2 * phase > (Tick)pfd_period)
                                phase -= (Tick)std::llround(pfd_period);
                            phase_min = std::min(phase_min, phase);
                            phase_max = std::max(phase_max, phase);
                        }
                    }
            }
            if ((outputs & 15) != bits) {
                outputs = (outputs & 16) | bits;
                dirty = true;
            }
            next_tick = boundary_after(next_tick);
            while (segments.size() > 1 && segments[1].tick <= next_tick)
                segments.pop_front();
        }
    }
    if (lock_at >= 0 && lock_at <= now) {
        lock_at = -1;
        outputs |= 16;
        lock_count++;
        lock_rise = now;
        for (int i = 0; i < 4; i++) {
            rises[i] = 0;
            first_rise[i] = -1;
        }
        dirty = true;
    }
    if (watchdog() <= now) {
        // Reference lost: LOCK drops, the VCO runs on at its last frequency or stops
        last_pfd = -1;
        stable_since = -1;
        lock_at = -1;
        if (outputs & 16) {
            unlock_count++;
            lock_fall = now;
        }
        outputs &= 15;
        state = FREE;
        if (settings.stop_when_lost) {
            state = IDLE;
            outputs = 0;
            segments.clear();
        }
        dirty = true;
    }
}

void Pll::acquire(Tick now, bool keep_lock) {
    // A scenario's new error is what one lock can do. Every lock after it, which only the
    // board causes, lands at the moved error or back at the one from before the move, each
    // half the time, so a board that relocks after a failed phase check may need several
    // tries. That a lock can come back at the earlier phase is an assumption about the
    // device (doc/clocks.rst, Relock check).
    if (!keep_lock) {
        if (!chance_seeded) {
            chance.seed(settings.seed * 1000003u + (uint64_t)index);
            chance_seeded = true;
        }
        if (lock_error != NEVER && settings.phase_error != lock_error) {
            if (!moved)
                settled_error = lock_error;
            moved = true;
        } else if (moved && (chance() & 1)) {
            settings.phase_error = settled_error;
            moved = false;
        }
        lock_error = settings.phase_error;
    }

    // Phase step onto the reference: the feedback edge at least half a PFD period ahead is put
    // on the next PFD edge, and the ticks before it are spread evenly up to there. A VCO that
    // was stopped starts on that edge instead, every output at its level there.
    bool stopped = segments.empty();
    double step = pfd_period / period8;
    Tick target = now + (Tick)std::llround(pfd_period) + settings.phase_error;
    int64_t first = next_tick;
    double first_time = std::max((double)now + 1, segments.empty() ? (double)now + 1 : time_of(first));
    int64_t edge = offset8[feedback] +
                   (floor_div(first + period8 / 2 - offset8[feedback], div8[feedback]) + 1) * div8[feedback];
    segments.clear();
    if (stopped)
        next_tick = edge;
    else
        segments.push_back({first, first_time, (target - first_time) / (double)(edge - first)});
    segments.push_back({edge, (double)target, step});
    feedback_tick = edge;
    state = LOCKED;
    if (!keep_lock)
        lock_at = target;
    dirty = true;
}

void Pll::reference_edge(Tick now) {
    last_ref = now;
    bool steady = false;
    if (last_pfd >= 0) {
        double measured = now - last_pfd;
        steady = pfd_period > 0 && std::fabs(measured - pfd_period) <= settings.tolerance;
        pfd_period = measured;
    }
    last_pfd = now;

    if (state == IDLE) {
        if (pfd_period > 0) {
            // VCO starts free at the measured frequency
            segments.clear();
            segments.push_back({next_tick, (double)now + 1, pfd_period / period8});
            state = FREE;
        }
        return;
    }

    if (state == FREE) {
        if (!steady) {
            stable_since = -1;
            return;
        }
        if (stable_since < 0)
            stable_since = now;
        if (now - stable_since >= settings.lock_delay)
            acquire(now, false);
        return;
    }

    // Locked: the edge must come where the loop expects it
    double expected = time_of(feedback_tick) - settings.phase_error;
    if (steady && std::fabs(now - expected) <= settings.tolerance) {
        feedback_tick += period8;
        segments.push_back({feedback_tick, (double)(now + std::llround(pfd_period) + settings.phase_error),
                            pfd_period / period8});
        return;
    }
    if (!steady && std::fabs(now - expected) <= settings.tolerance)
        return;
    if (settings.unlock_on_step) {
        if (outputs & 16) {
            unlock_count++;
            lock_fall = now;
        }
        outputs &= 15;
        lock_at = -1;
        stable_since = -1;
        state = FREE;
        dirty = true;
        if (settings.stop_on_step) {
            outputs = 0;
            segments.clear();
        }
    } else if (steady) {
        acquire(now, true);
    }
}

std::string Pll::report() const {
    char text[480];
    int used = std::snprintf(text, sizeof text, "PLL %d: %d locks, %d unlocks, %d reference switches (%d out of reset), "
                             "feedback %+.0f to %+.0f ps from CLKI, last lock",
                             index, lock_count, unlock_count, switches, live_switches, to_ns(phase_min) * 1000,
                             to_ns(phase_max) * 1000);
    for (int i = 0; i < 4 && used < (int)sizeof text; i++)
        if (rises[i] > 1)
            used += std::snprintf(text + used, sizeof text - used, ", out%d %.4f MHz", i,
                                  1000.0 * (rises[i] - 1) / to_ns(last_rise[i] - first_rise[i]));
    return text;
}

void Pll::push_and_sense(Tick now) {
    svSetScope(scope);
    int sense = ecp5_pll_drive(outputs);
    dirty = false;
    bool new_reset = sense & 2;
    bool new_clki = sense & 1;

    // Reference switch
    // The reference is a LUT on the two raw pins. Where the pins differ, CLKI shows which one
    // is selected, and a change of selection is a switch. The LUT can glitch there, so a
    // switch is given a runt pulse, which a PLL out of reset takes as a reference edge.
    bool switched = false;
    if (registry.pin_bunch != registry.pin_osc) {
        int now_source = new_clki == registry.pin_osc ? 1 : 0;
        switched = source >= 0 && now_source != source;
        if (switched)
            switches++;
        source = now_source;
    }
    if (new_reset) {
        if (!reset) {
            state = IDLE;
            segments.clear();
            reset_rise = now;
            if (outputs & 16) {
                unlock_count++;
                lock_fall = now;
            }
            outputs = 0;
            lock_at = -1;
            last_pfd = -1;
            stable_since = -1;
            dirty = true;
        }
        reset = true;
        clki = new_clki;
        return;
    }
    reset = false;
    bool rising = new_clki && !clki;
    clki = new_clki;
    if (rising && ++ref_count % clki_div == 0)
        reference_edge(now);
    if (switched) {
        // Runt pulse of the LUT multiplexer at the switch
        live_switches++;
        verdict.fail(name + ": the reference was switched at " + std::to_string(to_ns(now)) +
                     " ns while the PLL was out of reset");
        reference_edge(now);
    }
}
