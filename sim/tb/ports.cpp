// Top-level testbench of tau_top: scenarios at the host bus and link pins
#include "ports.h"

#include <algorithm>
#include <cstdio>

#include "registers.h"

// Abandoned host cycles

namespace {

struct Span {
    int count = 0;
    Tick least = NEVER, most = -NEVER;
    void add(Tick t) {
        count++;
        least = std::min(least, t);
        most = std::max(most, t);
    }
    std::string range() const {
        char buffer[80];
        std::snprintf(buffer, sizeof buffer, "%.1f to %.1f ns", to_ns(least), to_ns(most));
        return count ? buffer : "-";
    }
};

// DTACK* and the bus drive as the master sees them, kept as a list of changes
struct BusWatch {
    struct Change { Tick at; bool dtack, drive; };
    Board& board;
    std::vector<Change> changes{{0, false, false}};

    explicit BusWatch(Board& b) : board(b) {}
    void step() {
        board.step();
        bool dtack = !board.top->vme_dtack_n;
        bool drive = !board.top->vme_buf_oe_n && board.top->vme_buf_dir;
        if (dtack != changes.back().dtack || drive != changes.back().drive)
            changes.push_back({board.now, dtack, drive});
    }
    void run_until(Tick t) {
        while (board.now < t && !board.halted)
            step();
    }

    // First instant in [from, to) with DTACK* low (or the bus driven), a level held at from included
    Tick first(Tick from, Tick to, bool Change::*what) const {
        for (size_t i = 0; i < changes.size(); i++) {
            Tick end = i + 1 < changes.size() ? changes[i + 1].at : NEVER;
            if (end > from && changes[i].at < to && changes[i].*what)
                return std::max(changes[i].at, from);
        }
        return NEVER;
    }
    int dtack_falls(Tick from, Tick to) const {
        int falls = 0;
        for (size_t i = 1; i < changes.size(); i++)
            falls += changes[i].at >= from && changes[i].at < to && changes[i].dtack && !changes[i - 1].dtack;
        return falls;
    }
};

struct Tally {
    int cycles = 0;
    int abandoned = 0;       // DS0* rose before any DTACK*
    int acknowledged = 0;    // DTACK* came first, so the cycle ended normally
    Span late_dtack, late_held;  // from DS0* rising, and how long those cycles held DS0*
    Span drive, drive_held;      // bus driven after DS0* rose
    int drive_through = 0;   // of those, the buffer already on towards the bus at the rise
    int next_bad = 0;        // following cycle not acknowledged once, too early, or with wrong data
    int took_effect = 0;     // abandoned writes that reached SCRATCH
};

}  // namespace

// The next rising oscillator edge from t on, plus an offset
static Tick oscillator_phase(const Board& board, Tick t, Tick offset) {
    const Oscillator& osc = board.osc;
    int64_t k = (int64_t)std::ceil((t - osc.phase) / (2 * osc.half_period));
    while (osc.edge_time(2 * k) < t)
        k++;
    return osc.edge_time(2 * k) + offset;
}

bool abandoned_cycles(Board& board, const std::string& where, Tick step, Tick shortest, Tick longest) {
    const uint32_t SCRATCH = 0x003;

    // An answer comes no sooner than five oscillator cycles after DS0* falls: three to the
    // sampling edge and two to the register file's answer (doc/timing.rst, VME bus)
    const Tick earliest_ack = ns(5 * 25.0 / (1.0 + board.options.osc_ppm * 1e-6)) - 1;
    BusWatch watch(board);
    VmeMaster& vme = board.vme;
    Tally tallies[2];
    int stray = 0;
    uint16_t scratch = 0x0F0F;
    if (!board.vme_write(SCRATCH, scratch))
        return false;

    int index = 0;
    Tick idle = board.now;
    for (int write = 0; write < 2; write++) {
        Tally& tally = tallies[write];
        for (Tick held = shortest; held <= longest && !board.halted; held += step, index++) {
            // DS0* at phases 3.7 ns apart against the oscillator, and the next cycle either at
            // the master's own pace (80 ns after the rise) or well after any late DTACK*
            Tick phase = ns(std::fmod(index * 3.7, 25.0));
            Tick gap = (index & 1) ? ns(400) : vme.gap + vme.setup;
            uint16_t value = (uint16_t)(0xA000 + index);
            uint32_t address = write ? SCRATCH : reg::ID;
            Tick strobe = oscillator_phase(board, board.now + ns(200), phase);
            watch.run_until(strobe - vme.setup);
            board.vme_start(write, address, value, strobe);
            watch.run_until(strobe);
            stray += watch.dtack_falls(idle, strobe);

            // Held for its time whatever the board does, as by a master that has given up
            vme.phase = VmeMaster::HOLD;
            vme.next = strobe + held;
            watch.run_until(strobe + held);
            Tick rise = strobe + held;
            bool acked = watch.first(strobe, rise, &BusWatch::Change::dtack) != NEVER;
            tally.cycles++;
            (acked ? tally.acknowledged : tally.abandoned)++;

            // From the rise up to the next cycle's DS0*. After an acknowledge the master waits
            // for DTACK* to be released first.
            Tick next = rise + gap;
            if (acked) {
                while (vme.phase == VmeMaster::WAIT_RELEASE && !board.halted)
                    watch.step();
                next = std::max(next, board.now + vme.gap + vme.setup);
            }
            watch.run_until(next - vme.setup);
            board.vme_start(false, write ? SCRATCH : reg::ID, 0, next);
            watch.run_until(next);
            Tick late = watch.first(rise, next, &BusWatch::Change::dtack);
            Tick drive = watch.first(rise, next, &BusWatch::Change::drive);
            if (!acked && late != NEVER) {
                tally.late_dtack.add(late - rise);
                tally.late_held.add(held);
            }
            if (!acked && drive != NEVER) {
                tally.drive.add(drive - rise);
                tally.drive_held.add(held);
                tally.drive_through += drive == rise;
            }
            if (acked && watch.dtack_falls(rise, next) > 0)
                verdict.fail(where + ": a cycle acknowledged before DS0* rose got a second DTACK*");

            // The following normal cycle reads what the abandoned one touched. An abandoned write
            // may have taken effect.
            size_t acks = vme.read_acks.size();
            while (!vme.done && !board.halted)
                watch.step();
            idle = board.now;
            int falls = watch.dtack_falls(next, idle);
            Tick first = watch.first(next, idle, &BusWatch::Change::dtack);
            Tick ack = first == NEVER ? NEVER : first - next;
            bool good = vme.read_acks.size() == acks + 1 && falls == 1 && ack >= earliest_ack && !vme.timed_out;
            if (write && vme.read_data == value) {
                tally.took_effect += !acked;
                scratch = value;
            }
            good = good && vme.read_data == (write ? scratch : reg::ID_VALUE);
            if (!good && tally.next_bad++ < 5) {
                char text[240];
                std::snprintf(text, sizeof text,
                              "%s: %s held %.1f ns, the following read of word %03x got %d DTACK* falls, the first "
                              "%.1f ns after its DS0*, and reads %04x",
                              where.c_str(), write ? "write" : "read", to_ns(held), address, falls,
                              ack == NEVER ? -1.0 : to_ns(ack), vme.read_data);
                verdict.fail(text);
            }
        }
    }
    for (int write = 0; write < 2; write++) {
        const Tally& tally = tallies[write];
        const char* kind = write ? "writes of SCRATCH" : "reads of ID";
        std::printf("  %s: %d %s held %.0f to %.0f ns, %d abandoned, %d acknowledged before DS0* rose\n", where.c_str(),
                    tally.cycles, kind, to_ns(shortest), to_ns(longest), tally.abandoned, tally.acknowledged);
        std::printf("  %s: %d abandoned %s with DTACK* after DS0* rose, %s after it, held %s\n", where.c_str(),
                    tally.late_dtack.count, kind, tally.late_dtack.range().c_str(), tally.late_held.range().c_str());
        std::printf("  %s: %d abandoned %s with the bus driven after DS0* rose, %s after it, held %s (%d with the "
                    "buffer on at the rise)\n",
                    where.c_str(), tally.drive.count, kind, tally.drive.range().c_str(), tally.drive_held.range().c_str(),
                    tally.drive_through);
        if (write)
            std::printf("  %s: %d abandoned writes took effect\n", where.c_str(), tally.took_effect);
        verdict.check(tally.abandoned > 0, where + ": " + std::to_string(tally.abandoned) + " " + kind + " abandoned");
        verdict.check(tally.late_dtack.count == 0, where + ": " + std::to_string(tally.late_dtack.count) + " abandoned " +
                                                       kind + " got DTACK* after DS0* rose");
        verdict.check(tally.drive.count == 0, where + ": " + std::to_string(tally.drive.count) + " abandoned " + kind +
                                                  " drove the data bus after DS0* rose");
        verdict.check(tally.next_bad == 0, where + ": " + std::to_string(tally.next_bad) + " " + kind +
                                               " followed by a read not acknowledged once with its data");
    }
    verdict.check(stray == 0, where + ": " + std::to_string(stray) + " DTACK* with no cycle on the bus");
    return !board.halted;
}

// Arrival phases
// Link 3m + j lies exactly j crossings behind link 3m, so the offsets are 0, 1 and 2 on both
// sides. The first run spreads the twelve earliest links over 8.9 to 13.1 ns after the
// bunch-clock edge, and each later run puts all of them at the middle of one bit time.
// Links whose arrival bits differ across the step from bit 5 to bit 6 fall into two windows
// and need an offset of 3, so the phases keep 1 ns from the bit edges, counted from the step
// at 8.82 ns that the receivers give here (8.75 ns reads as bit 5, 8.9 ns as bit 6).
std::vector<PhasePlan> phase_plans(int count) {
    const double bit = 25.0 / 12, step = 8.82;
    count = std::min(count, 12);
    std::vector<PhasePlan> plans;
    for (int k = -1; k < count; k++) {
        int middle = (int)((k + 0.5) * 12 / count);
        double phase = k < 0 ? 8.9 : std::fmod(step + bit * (middle + 0.5), 25.0);
        double spread = k < 0 ? 4.2 : 0.0;
        PhasePlan plan;
        for (int n = 0; n < LINKS; n++)
            plan.base[n] = ns(phase + spread * (n / 3) / 11.0) + (n % 3) * CROSSING;
        char label[80];
        if (k < 0)
            std::snprintf(label, sizeof label, "earliest links at %.1f to %.1f ns", phase, phase + spread);
        else
            std::snprintf(label, sizeof label, "earliest links at %.2f ns", phase);
        plan.label = label;
        plans.push_back(plan);
    }
    return plans;
}

void judge_phases(const std::vector<PhaseResult>& results, int limit) {
    std::printf("  %-40s  %-12s  %-11s  %s\n", "arrival", "RING_OFFSET", "ARRIVAL_LAG", "latency per pass");
    for (const PhaseResult& r : results) {
        std::string passes;
        for (int latency : r.latencies)
            passes += " " + std::to_string(latency);
        std::printf("  %-40s  %-12d  %-11d %s\n", r.label.c_str(), r.ring_offset, r.arrival_lag, passes.c_str());
        bool same = !r.latencies.empty() &&
                    std::all_of(r.latencies.begin(), r.latencies.end(), [&](int l) { return l == r.latencies[0]; });
        bool within = !r.latencies.empty() &&
                      std::all_of(r.latencies.begin(), r.latencies.end(), [&](int l) { return l <= limit; });
        verdict.check(r.latencies.size() >= 2 && same, r.label + ": the same latency in every pass");
        verdict.check(within, r.label + ": latency within " + std::to_string(limit) + " crossings");
        verdict.check(r.ring_offset == 6 || r.ring_offset == 7,
                      r.label + ": RING_OFFSET " + std::to_string(r.ring_offset) +
                          " from timing-in, expected 4 or 5 plus the largest offset 2");
    }
}

// Late start bits
// Every link at the middle of one arrival bit, as in the later runs of phase_plans, with
// links 3m + 1 and 3m + 2 one and two crossings behind link 3m
PhasePlan arrival_bit_plan(int bit) {
    const double width = 25.0 / 12, step = 8.82;
    double phase = std::fmod(step + width * ((bit + 6) % 12 + 0.5), 25.0);
    PhasePlan plan;
    for (int n = 0; n < LINKS; n++)
        plan.base[n] = ns(phase) + (n % 3) * CROSSING;
    char label[80];
    std::snprintf(label, sizeof label, "arrival bit %d (%.2f ns)", bit, phase);
    plan.label = label;
    return plan;
}

void judge_steps(const std::vector<StepResult>& results, int limit, bool forced) {
    std::printf("  %-30s  %-12s  %s\n", "arrival", "RING_OFFSET", "latency before and after the steps");
    for (const StepResult& r : results) {
        std::string passes;
        for (int latency : r.latencies)
            passes += " " + std::to_string(latency);
        std::printf("  %-30s  %-12d %s\n", r.label.c_str(), r.ring_offset, passes.c_str());
        bool same = !r.latencies.empty() &&
                    std::all_of(r.latencies.begin(), r.latencies.end(), [&](int l) { return l == r.latencies[0]; });
        bool within = !r.latencies.empty() &&
                      std::all_of(r.latencies.begin(), r.latencies.end(), [&](int l) { return l <= limit; });
        verdict.check(r.latencies.size() == 3 && same, r.label + ": the same latency before and after the steps");
        verdict.check(within, r.label + ": latency within " + std::to_string(limit) + " crossings");
        if (!forced)
            verdict.check(r.ring_offset == 7, r.label + ": RING_OFFSET " + std::to_string(r.ring_offset) +
                                                  " from timing-in, expected 5 plus the largest offset 2");
    }
}
