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
    int next_bad = 0;        // following cycle not acknowledged once, too early, too late, or with wrong data
    int took_effect = 0;     // abandoned writes that reached SCRATCH
    Span next_short, next_long;  // the following read's acknowledge after DS0* high under 55 ns, and longer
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
            // DS0* at phases 3.7 ns apart against the oscillator, and the next cycle at the
            // master's own pace (80 ns after the rise), well after any late DTACK* (400 ns) or
            // after 5 to 54 ns of DS0* high
            Tick phase = ns(std::fmod(index * 3.7, 25.0));
            Tick gap = index % 3 == 0   ? vme.gap + vme.setup
                       : index % 3 == 1 ? ns(400)
                                        : ns(5 + 49 * (index * 0.618034 - std::floor(index * 0.618034)));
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
            // for DTACK* to be released first. The lines of a cycle given up are held for 40 ns
            // after the rise, or until just before the next DS0* falls if that comes sooner.
            Tick next = rise + gap;
            if (acked) {
                while (vme.phase == VmeMaster::WAIT_RELEASE && !board.halted)
                    watch.step();
                next = std::max(next, board.now + vme.gap + vme.setup);
            }
            watch.run_until(std::max(next - vme.setup, std::min(rise + ns(40), next - 1)));
            Tick high = next - rise;
            Tick limit = ns(275) + (!acked && high < ns(55) ? ns(50) : 0);
            vme.counted = acked || high >= ns(55);
            board.vme_start(false, write ? SCRATCH : reg::ID, 0, next);
            watch.run_until(next);
            Tick late = watch.first(rise, next, &BusWatch::Change::dtack);
            if (!acked && late != NEVER) {
                tally.late_dtack.add(late - rise);
                tally.late_held.add(held);
            }
            if (acked && watch.dtack_falls(rise, next) > 0)
                verdict.fail(where + ": a cycle acknowledged before DS0* rose got a second DTACK*");

            // The following normal cycle reads what the abandoned one touched. An abandoned write
            // may have taken effect.
            while (!vme.done && !board.halted)
                watch.step();
            vme.counted = true;
            idle = board.now;

            // A drive in the first five oscillator cycles of the next cycle is still the
            // abandoned one's, since no answer can come sooner
            Tick drive = watch.first(rise, next + earliest_ack, &BusWatch::Change::drive);
            if (!acked && drive != NEVER) {
                tally.drive.add(drive - rise);
                tally.drive_held.add(held);
                tally.drive_through += drive == rise;
            }
            int falls = watch.dtack_falls(next, idle);
            Tick first = watch.first(next, idle, &BusWatch::Change::dtack);
            Tick ack = first == NEVER ? NEVER : first - next;
            bool good = falls == 1 && ack >= earliest_ack && ack <= limit && !vme.timed_out;
            if (ack != NEVER)
                (!acked && high < ns(55) ? tally.next_short : tally.next_long).add(ack);
            if (write && vme.read_data == value) {
                tally.took_effect += !acked;
                scratch = value;
            }
            good = good && vme.read_data == (write ? scratch : reg::ID_VALUE);
            if (!good && tally.next_bad++ < 5) {
                char text[360];
                std::snprintf(text, sizeof text,
                              "%s: %s held %.1f ns, the following read of word %03x %.1f ns after the rise got %d "
                              "DTACK* falls, the first %.1f ns after its DS0* (limit %.0f ns), and reads %04x",
                              where.c_str(), write ? "write" : "read", to_ns(held), address, to_ns(high), falls,
                              ack == NEVER ? -1.0 : to_ns(ack), to_ns(limit), vme.read_data);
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
        std::printf("  %s: the following reads acknowledged %s after DS0* high under 55 ns following a cycle "
                    "abandoned, %s otherwise\n",
                    where.c_str(), tally.next_short.range().c_str(), tally.next_long.range().c_str());
        if (write)
            std::printf("  %s: %d abandoned writes took effect\n", where.c_str(), tally.took_effect);
        verdict.check(tally.abandoned > 0, where + ": " + std::to_string(tally.abandoned) + " " + kind + " abandoned");
        verdict.check(tally.late_dtack.count == 0, where + ": " + std::to_string(tally.late_dtack.count) + " abandoned " +
                                                       kind + " got DTACK* after DS0* rose");
        verdict.check(tally.drive.count == 0, where + ": " + std::to_string(tally.drive.count) + " abandoned " + kind +
                                                  " drove the data bus after DS0* rose");
        verdict.check(tally.next_bad == 0, where + ": " + std::to_string(tally.next_bad) + " " + kind +
                                               " followed by a read not acknowledged once, within its limit, with "
                                               "its data");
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

// Cycles after a released DTACK*

namespace {

const double HOLD_LIMIT_NS = 125;  // DS0* high to DTACK* released, the DTACK* table's 5 cycles

enum Fault {
    UNANSWERED, TWICE, EARLY, LATE, STRAY, SHORT_HOLD, LONG_HOLD, DRIVE_HIGH, DRIVE_WRITE, DRIVE_EARLY, WRONG,
    OTHER_DTACK, OTHER_DRIVE, KINDS
};

const char* const FAULT_NAMES[KINDS] = {
    "unanswered", "acknowledged twice", "acknowledged too early", "acknowledged too late",
    "DTACK* falls with DS0* high", "DTACK* released under one oscillator cycle after DS0* rose",
    "DTACK* held past 125 ns", "read drives with DS0* high", "read drives in a write",
    "read drives before an answer can come", "reads with wrong data",
    "DTACK* on another slot's cycle", "bus driven on another slot's cycle"};

// What came before a cycle of this board's, and DS0* high times in bands of 10 ns
enum Before { ANSWERED, OTHER_SLOT, GIVEN_UP, FIRST };
const int BANDS = 6;
const char* const BAND_NAMES[BANDS] = {"under 15", "15 to 25", "25 to 35", "35 to 45", "45 to 55", "55 or more"};

int band(Tick high) { return high < ns(15) ? 0 : high >= ns(55) ? 5 : (int)((to_ns(high) - 5) / 10); }

struct Faults {
    std::array<int, KINDS> count{};
    int total() const {
        int sum = 0;
        for (int c : count)
            sum += c;
        return sum;
    }
    Faults since(const Faults& o) const {
        Faults d;
        for (int k = 0; k < KINDS; k++)
            d.count[k] = count[k] - o.count[k];
        return d;
    }
    std::string text() const {
        std::string t;
        for (int k = 0; k < KINDS; k++)
            t += (k ? ", " : "") + std::to_string(count[k]) + " " + FAULT_NAMES[k];
        return t;
    }
};

// DS0*, DTACK* and the read drive at every evaluation. A cycle runs from one fall of DS0* to
// the next, and is judged when the next one starts.
struct CycleCheck {
    Board& board;
    std::string where;
    Tick period, earliest;
    bool low = false, dtack = false, drive = false;
    struct Cycle {
        bool write = false;
        uint32_t address = 0;
        int slot = -1;  // A23 to A19, -1 for this board's
        Tick fell = -1, rose = -1;
        int falls = 0;
        Tick ack = NEVER, release = NEVER;
        bool long_hold = false, drive_high = false, drive_write = false, drive_early = false, drive_other = false;
        bool given_up = false;         // DS0* rose before this board's DTACK*, and not at the master's timer
        bool turned = false, on = false;  // at the rise: buffer turned towards the bus, and switched on
        Before before = FIRST;
        Tick high = NEVER;   // DS0* high ahead of this cycle
        Tick extra = 0;      // on top of the DTACK* limit
    } cycle;
    int cycles = 0;
    Faults faults;
    Span acks[2], holds;  // DS0* low to DTACK* low for writes and reads, DS0* high to DTACK* released
    Span banded[FIRST][BANDS][2];  // acknowledges by what came before, DS0* high ahead, write and read
    std::map<uint32_t, std::vector<uint16_t>> values;  // what each word may hold
    std::array<int, KINDS> notes{};

    CycleCheck(Board& b, const std::string& w) : board(b), where(w) {
        period = std::llround(2 * board.osc.half_period);
        earliest = 5 * period - 1;
    }

    // Every fault counts, and the first three of each kind are listed
    void fault(Fault kind, const std::string& text) {
        faults.count[kind]++;
        if (notes[kind]++ < 3)
            verdict.fail(where + ": " + text);
    }

    std::string cycle_text() const {
        char buffer[200];
        std::snprintf(buffer, sizeof buffer, "%s of word %05x%s at %.3f us", cycle.write ? "write" : "read",
                      cycle.address, cycle.slot >= 0 ? (" in slot " + std::to_string(cycle.slot)).c_str() : "",
                      to_ns(cycle.fell) / 1000);
        std::string text = buffer;
        if (cycle.before == GIVEN_UP || cycle.before == OTHER_SLOT) {
            std::snprintf(buffer, sizeof buffer, " (DS0* high %.1f ns after %s)", to_ns(cycle.high),
                          cycle.before == GIVEN_UP ? "a cycle given up" : "another slot's cycle");
            text += buffer;
        }
        return text;
    }

    void judge() {
        if (cycle.fell < 0)
            return;
        cycles++;
        if (cycle.slot >= 0) {
            if (cycle.falls > 0)
                fault(OTHER_DTACK, cycle_text() + " got DTACK* from this board");
            if (cycle.drive_other)
                fault(OTHER_DRIVE, cycle_text() + ": buffer on towards the bus");
            return;
        }
        double limit = (cycle.write ? 200 : 275) + to_ns(cycle.extra);
        char text[360];
        if (cycle.falls == 0) {
            if (!cycle.given_up)
                fault(UNANSWERED, cycle_text() + " got no DTACK*");
        } else {
            acks[cycle.write ? 0 : 1].add(cycle.ack);
            if (cycle.before != FIRST)
                banded[cycle.before][band(cycle.high)][cycle.write ? 0 : 1].add(cycle.ack);
            if (cycle.falls > 1)
                fault(TWICE, cycle_text() + " got " + std::to_string(cycle.falls) + " DTACK* falls");
            if (cycle.ack < earliest || cycle.ack > ns(limit)) {
                std::snprintf(text, sizeof text, "%s acknowledged %.1f ns after DS0* fell (from %.1f to %.0f ns)",
                              cycle_text().c_str(), to_ns(cycle.ack), to_ns(earliest), limit);
                fault(cycle.ack < earliest ? EARLY : LATE, text);
            }
            if (cycle.release != NEVER) {
                Tick hold = cycle.release - cycle.rose;
                holds.add(hold);
                std::snprintf(text, sizeof text, "%s: DTACK* released %.1f ns after DS0* rose", cycle_text().c_str(),
                              to_ns(hold));
                if (hold < period - ns(0.5))
                    fault(SHORT_HOLD, text);
            }
        }
        if (cycle.long_hold)
            fault(LONG_HOLD, cycle_text() + ": DTACK* still low 125 ns after DS0* rose");
        if (cycle.drive_high)
            fault(DRIVE_HIGH, cycle_text() + ": buffer on towards the bus with DS0* high");
        if (cycle.drive_write)
            fault(DRIVE_WRITE, cycle_text() + ": buffer on towards the bus in a write");
        if (cycle.drive_early)
            fault(DRIVE_EARLY, cycle_text() + ": buffer on towards the bus before the cycle can be answered");
    }

    // Judged now, with DS0* high and the cycle over
    void close() {
        judge();
        cycle = Cycle();
    }

    void step() {
        board.step();
        bool ds = !board.top->vme_ds0_n;
        bool ack = !board.top->vme_dtack_n;
        bool on = !board.top->vme_buf_oe_n && board.top->vme_buf_dir;
        Tick now = board.now;
        if (ds && !low) {
            judge();
            Cycle previous = cycle;
            cycle = Cycle();
            cycle.write = board.vme.write;
            cycle.address = board.vme.address;
            if (board.vme.slot >= 0 && board.vme.slot != board.options.ga_slot)
                cycle.slot = board.vme.slot;
            cycle.fell = now;

            // A cycle given up that DS0* rose on less than 55 ns ago may be answered 50 ns later
            if (previous.fell >= 0 && previous.rose >= 0) {
                cycle.before = previous.slot >= 0 ? OTHER_SLOT : previous.given_up ? GIVEN_UP : ANSWERED;
                cycle.high = now - previous.rose;
                if (cycle.before == GIVEN_UP && cycle.high < ns(55))
                    cycle.extra = ns(50);
            }
        }
        if (!ds && low) {
            cycle.rose = now;
            cycle.given_up = cycle.slot < 0 && cycle.falls == 0 && !board.vme.timed_out;
            cycle.turned = board.top->vme_buf_dir;
            cycle.on = drive;
        }
        if (ack && !dtack) {
            if (ds) {
                if (cycle.falls++ == 0)
                    cycle.ack = now - cycle.fell;
            } else {
                fault(STRAY, "DTACK* fell with DS0* high at " + std::to_string(to_ns(now) / 1000) + " us, after the " +
                                 cycle_text());
            }
        }
        if (!ack && dtack && !ds && cycle.falls > 0 && cycle.release == NEVER)
            cycle.release = now;
        if (ack && !ds && cycle.rose >= 0 && now - cycle.rose > ns(HOLD_LIMIT_NS))
            cycle.long_hold = true;
        if (on && !ds && (!drive || cycle.write || cycle.falls == 0 || now - cycle.rose > ns(HOLD_LIMIT_NS)))
            cycle.drive_high = true;
        if (on && ds && cycle.write)
            cycle.drive_write = true;
        if (on && cycle.slot >= 0)
            cycle.drive_other = true;
        if (on && ds && cycle.slot < 0 && now - cycle.fell < earliest)
            cycle.drive_early = true;
        low = ds;
        dtack = ack;
        drive = on;
    }

    // What the master saw of one cycle, against what the words may hold
    void account(bool write, uint32_t address, uint16_t data, bool acked, uint16_t got) {
        std::vector<uint16_t>& may = values[address];
        if (write) {
            if (acked)
                may.assign(1, data);
            else
                may.push_back(data);
            return;
        }
        if (!acked || may.empty())
            return;
        if (std::find(may.begin(), may.end(), got) == may.end()) {
            char text[200];
            std::snprintf(text, sizeof text, "read of word %05x at %.3f us gives %04x, last written %04x", address,
                          to_ns(board.vme.strobe_time) / 1000, got, may.back());
            fault(WRONG, text);
        }
        may.assign(1, got);
    }

    // One cycle: DS0* falls at the strobe and rises `hold` after the master sees DTACK* low.
    // The call returns once the master has seen DTACK* high again, or once its timer has run
    // out and it has raised DS0*.
    bool run(bool write, uint32_t address, uint16_t data, Tick strobe, Tick hold, uint16_t* got = nullptr,
             int slot = -1) {
        VmeMaster& vme = board.vme;
        vme.hold = hold;
        vme.bus_timer = ns(1000);
        board.vme_start(write, address, data, std::max(strobe, board.now + 1), slot);
        while (vme.phase != VmeMaster::GAP && vme.phase != VmeMaster::IDLE && !board.halted)
            step();
        if (slot < 0)
            account(write, address, data, !vme.timed_out, vme.read_data);
        if (got)
            *got = vme.read_data;
        if (vme.timed_out)
            idle(ns(500));
        vme.hold = ns(30);
        vme.bus_timer = ns(20000);
        return !board.halted;
    }

    // At the master's own pace: setup 40 ns, hold 30 ns and 40 ns after the release
    bool normal(bool write, uint32_t address, uint16_t data, uint16_t* got = nullptr) {
        if (!run(write, address, data, board.now + board.vme.setup, ns(30), got))
            return false;
        idle(board.vme.gap);
        return !board.halted;
    }

    // DS0* raised `held` after it fell, whatever the board does. The call returns once DS0* is
    // high and DTACK* released.
    bool give_up(bool write, uint32_t address, uint16_t data, Tick strobe, Tick held) {
        VmeMaster& vme = board.vme;
        board.vme_start(write, address, data, std::max(strobe, board.now + 1));
        while (vme.phase == VmeMaster::SETUP && !board.halted)
            step();
        vme.phase = VmeMaster::HOLD;
        vme.next = vme.strobe_time + held;
        while (vme.phase != VmeMaster::GAP && vme.phase != VmeMaster::IDLE && !board.halted)
            step();
        account(write, address, data, write && cycle.falls > 0, 0);
        return !board.halted;
    }

    void idle(Tick length) { until(board.now + length); }

    void until(Tick t) {
        while (board.now < t && !board.halted)
            step();
    }
};

double fraction(double x) { return x - std::floor(x); }

void report(const std::string& where, const std::string& part, const Faults& f) {
    std::string text = where + ": " + part + ": " + f.text();
    if (f.total() == 0)
        std::printf("  pass %s\n", text.c_str());
    verdict.check(f.total() == 0, text);
}

}  // namespace

bool released_cycles(Board& board, const std::string& where) {
    const uint32_t SCRATCH = 0x003;
    const int STAGED = 64;
    CycleCheck check(board, where);
    std::mt19937_64 chance(mix_hash(board.options.seed, 0x7E1, 3));
    if (!check.normal(true, SCRATCH, 0x0F0F))
        return false;
    check.close();

    // Write and read pairs. The write's DS0* rises 2 to 20 ns after DTACK* falls, which is
    // before the next oscillator edge, and the read's DS0* falls 40 to 54 ns after that rise,
    // or 6 ns after the master sees DTACK* high if that comes later.
    Faults start = check.faults;
    Span highs;
    int read_misses = 0;
    const int pairs = 40;
    for (int i = 0; i < pairs && !board.halted; i++) {
        Tick hold = ns(2 + 18 * fraction(i * 0.618034));
        Tick gap = ns(40 + 14.0 * i / (pairs - 1));
        uint16_t value = (uint16_t)(0xC000 + 17 * i);
        Tick strobe = oscillator_phase(board, board.now + ns(300), ns(std::fmod(i * 3.7, 25.0)));
        if (!check.run(true, SCRATCH, value, strobe, hold))
            return false;
        Tick rise = board.vme.release_time;
        Tick next = std::max(rise + gap, board.now + ns(6));
        if (!check.run(false, SCRATCH, 0, next, ns(30)))
            return false;
        read_misses += board.vme.timed_out;
        highs.add(next - rise);
        check.idle(board.vme.gap);
    }
    check.close();
    std::printf("  %s: %d write and read pairs, write DS0* held 2 to 20 ns past DTACK*, the read's DS0* falling %s "
                "after the write's rose, %d reads unanswered\n",
                where.c_str(), pairs, highs.range().c_str(), read_misses);
    report(where, "write and read pairs", check.faults.since(start));

    // Staging writes at full speed: DS0* up 2 to 20 ns after DTACK* falls, and down again 5 to 7
    // ns after DTACK* rises. The words are cleared at the master's own pace first and read
    // back at it afterwards.
    for (int w = 0; w < STAGED && !board.halted; w++)
        if (!check.normal(true, reg::STAGING(w), 0))
            return false;
    check.close();
    start = check.faults;
    Span gaps;
    std::vector<bool> acked(STAGED);
    Tick next = oscillator_phase(board, board.now + ns(300), ns(9.4));
    for (int w = 0; w < STAGED && !board.halted; w++) {
        Tick hold = ns(2 + 18 * fraction(w * 0.618034));
        if (!check.run(true, reg::STAGING(w), (uint16_t)(0x5A00 + w), next, hold))
            return false;
        acked[w] = !board.vme.timed_out;
        next = board.now + ns(5 + 2 * fraction(w * 0.381966));
        if (acked[w])
            gaps.add(next - board.vme.release_time);
    }
    check.idle(board.vme.gap);
    int unanswered = 0, without = 0;
    for (int w = 0; w < STAGED && !board.halted; w++) {
        uint16_t got = 0;
        if (!check.normal(false, reg::STAGING(w), 0, &got))
            return false;
        unanswered += !acked[w];
        without += acked[w] && got != 0x5A00 + w;
    }
    check.close();
    std::printf("  %s: %d staging writes at full speed, DS0* high %s between them, %d unanswered, %d acknowledged "
                "without taking effect\n",
                where.c_str(), STAGED, gaps.range().c_str(), unanswered, without);
    report(where, "staging writes at full speed", check.faults.since(start));

    // Random master: ID, SCRATCH and eight staging words, DS0* held 1 to 60 ns past DTACK*,
    // and the next DS0* from 0 to 60 ns after the rise and 1 to 20 ns after DTACK* rises
    start = check.faults;
    const int random_cycles = 300;
    auto uniform = [&](double low, double high) {
        return low + (high - low) * (double)(chance() >> 11) / 9007199254740992.0;
    };
    check.values[reg::ID].assign(1, reg::ID_VALUE);
    next = board.now + ns(100);
    for (int n = 0; n < random_cycles && !board.halted; n++) {
        int pick = (int)(chance() % 12);
        uint32_t address = pick == 0 ? reg::ID : pick < 4 ? SCRATCH : reg::STAGING(96 + pick);
        bool write = pick != 0 && (chance() & 1);
        if (!check.run(write, address, (uint16_t)chance(), next, ns(uniform(1, 60))))
            return false;
        next = std::max(board.vme.release_time + ns(uniform(0, 60)), board.now + ns(uniform(1, 20)));
    }
    check.idle(board.vme.gap);
    check.close();
    std::printf("  %s: %d cycles of a random master (seed %llu)\n", where.c_str(), random_cycles,
                (unsigned long long)board.options.seed);
    report(where, "random master", check.faults.since(start));

    std::printf("  %s: %d cycles judged, writes acknowledged %s and reads %s after DS0* fell, DTACK* released %s "
                "after DS0* rose\n",
                where.c_str(), check.cycles, check.acks[0].range().c_str(), check.acks[1].range().c_str(),
                check.holds.range().c_str());
    report(where, "every cycle", check.faults);
    return !board.halted;
}

// Cycles after another slot's cycle and after cycles given up

bool other_cycles(Board& board, const std::string& where) {
    const uint32_t SCRATCH = 0x003;
    CycleCheck check(board, where);
    VmeMaster& vme = board.vme;
    board.other.present = true;
    const int slots[2] = {board.options.ga_slot ^ 1, board.options.ga_slot ^ 16};
    if (!check.normal(true, SCRATCH, 0x0F0F))
        return false;
    check.close();

    // Another slot's cycle, answered by its board 100 to 300 ns after DS0* falls and released 1
    // to 4 ns after DS0* rises. DS0* rises 5 to 55 ns after that DTACK*, at phases spread over
    // the oscillator cycle, and falls again for a read or a write of SCRATCH 5 to 54 ns later.
    // Each sweep steps the high time by 0.98 ns, and the four are 0.25 ns apart.
    const int sweeps = 4, steps = 50;
    int k = 0;
    for (int sweep = 0; sweep < sweeps && !board.halted; sweep++) {
        Faults start = check.faults;
        Span highs, answers;
        int misses[2] = {0, 0};
        int answered = board.other.answered;
        for (int j = 0; j < 2 * steps && !board.halted; j++, k++) {
            bool write = j & 1;
            Tick high = ns(5 + (4 * (j / 2) + sweep) * 49.0 / (4 * steps - 1));
            board.other.answer = ns(100 + 200 * fraction(k * 0.381966));
            board.other.release = ns(1 + 3 * fraction(k * 0.754878));
            Tick strobe = board.now + vme.setup;
            Tick rise = oscillator_phase(board, strobe + board.other.answer + ns(5), ns(25 * fraction(k * 0.618034)));
            if (!check.run((k >> 1) & 1, SCRATCH, (uint16_t)(0x0F00 + k), strobe, rise - strobe - board.other.answer,
                           nullptr, slots[k & 1]))
                return false;
            answers.add(board.other.answer);
            Tick rose = vme.release_time;
            uint16_t value = (uint16_t)(0xB000 + k);
            if (!check.run(write, SCRATCH, value, rose + high, ns(30)))
                return false;
            highs.add(vme.strobe_time - rose);
            misses[write] += vme.timed_out;
            check.idle(vme.gap);
            if (write && !check.normal(false, SCRATCH, 0))
                return false;
        }
        check.close();
        std::printf("  %s: sweep %d: %d reads and %d writes of SCRATCH after another slot's cycle answered %s after "
                    "DS0* fell, DS0* high %s ahead of them, %d reads and %d writes unanswered\n",
                    where.c_str(), sweep + 1, steps, steps, answers.range().c_str(), highs.range().c_str(), misses[0],
                    misses[1]);
        verdict.check(board.other.answered - answered == 2 * steps,
                      where + ": sweep " + std::to_string(sweep + 1) + ": the other board answered " +
                          std::to_string(board.other.answered - answered) + " of " + std::to_string(2 * steps) +
                          " cycles");
        report(where, "sweep " + std::to_string(sweep + 1) + " after another slot's cycle", check.faults.since(start));
    }

    // This board's cycles given up at hold times from 20 ns to just short of DTACK*, reads in
    // 2 ns steps to 268 ns and writes to 198 ns, twice each. The next cycle goes to another
    // word, SCRATCH or a staging word, so that it cannot pass for the one given up, and DS0*
    // falls for it 5 to 54 ns after the rise, or 55 to 90 ns in every sixth. The lines of the
    // cycle given up are held until 40 ns after the rise, or until the next DS0* falls.
    const uint32_t words[4] = {SCRATCH, reg::STAGING(200), reg::STAGING(201), reg::STAGING(202)};
    for (int w = 0; w < 4 && !board.halted; w++)
        if (!check.normal(true, words[w], (uint16_t)(0x1100 * (w + 1))))
            return false;
    check.close();
    Faults start = check.faults;
    int given_up[2] = {0, 0}, acknowledged[2] = {0, 0}, turned = 0, driving = 0, misses = 0;
    Span highs[2];
    for (int pass = 0; pass < 2 && !board.halted; pass++)
        for (int write = 0; write < 2 && !board.halted; write++)
            for (Tick held = ns(20); held <= ns(write ? 198 : 268) && !board.halted; held += ns(2), k++) {
                uint32_t first = words[k % 4], next = words[(k + 1 + (k >> 2) % 3) % 4];
                bool next_write = (k >> 1) & 1;
                bool short_high = k % 6 != 5;
                Tick high = short_high ? ns(5 + 49 * fraction(k * 0.618034)) : ns(55 + 35 * fraction(k * 0.618034));
                Tick strobe = oscillator_phase(board, board.now + vme.setup, ns(25 * fraction(k * 0.754878)));
                if (!check.give_up(write, first, (uint16_t)(0x3000 + k), strobe, held))
                    return false;
                Tick rose = vme.release_time;
                bool lost = check.cycle.given_up;
                if (lost) {
                    given_up[write]++;
                    turned += !write && check.cycle.turned;
                    driving += !write && check.cycle.on;
                } else {
                    acknowledged[write]++;
                }
                Tick fall = lost ? rose + high : std::max(rose + high, board.now + ns(5));
                if (lost)
                    check.until(std::min(rose + ns(40), fall) - 1);
                if (lost)
                    highs[short_high ? 0 : 1].add(fall - rose);
                vme.counted = !(lost && fall - rose < ns(55));
                if (!check.run(next_write, next, (uint16_t)(0xC000 + k), fall, ns(30)))
                    return false;
                vme.counted = true;
                misses += vme.timed_out;
                check.idle(vme.gap);
            }
    for (int w = 0; w < 4 && !board.halted; w++)
        if (!check.normal(false, words[w], 0))
            return false;
    check.close();
    std::printf("  %s: cycles given up: %d reads (%d with the buffer turned at the rise, %d of them with it on "
                "towards the bus) and %d writes, and %d reads and %d writes acknowledged before DS0* rose; the "
                "next cycle after DS0* high %s and %s, %d unanswered\n",
                where.c_str(), given_up[0], turned, driving, given_up[1], acknowledged[0], acknowledged[1],
                highs[0].range().c_str(), highs[1].range().c_str(), misses);
    verdict.check(given_up[0] > 0 && given_up[1] > 0 && driving > 0,
                  where + ": reads and writes given up, reads among them with the buffer on towards the bus");
    report(where, "cycles after a cycle given up", check.faults.since(start));

    // Acknowledge times by what came before, in bands of DS0* high time
    const char* const befores[2] = {"another slot's cycle", "a cycle given up"};
    for (int b = 0; b < 2; b++)
        for (int h = 0; h < BANDS; h++) {
            const Span* span = check.banded[b == 0 ? OTHER_SLOT : GIVEN_UP][h];
            if (span[0].count + span[1].count == 0)
                continue;
            std::printf("  %s: after %s, DS0* high %s ns: %d writes acknowledged %s, %d reads %s\n", where.c_str(),
                        befores[b], BAND_NAMES[h], span[0].count, span[0].range().c_str(), span[1].count,
                        span[1].range().c_str());
        }
    std::printf("  %s: %d cycles judged, DTACK* released %s after DS0* rose\n", where.c_str(), check.cycles,
                check.holds.range().c_str());
    report(where, "every cycle", check.faults);
    board.other.present = false;
    return !board.halted;
}
