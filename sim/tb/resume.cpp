// Top-level testbench of tau_top: entries to sequencer state 1 and the resumes after them
#include "resume.h"

#include <algorithm>
#include <cstdio>
#include <set>

#include "registers.h"

namespace {

const uint32_t UNLOCKS = 0x013;
const uint32_t RETRIES = 0x014;
const uint32_t ACCEPTS_LO = 0x410;
const uint32_t RO_ENABLE = 0x400;

const int BCN_BITS = 7 << 6;  // payload bits 33 to 35 on pair 3

// Passing checks are listed as well, with their figures
void judge(bool ok, const std::string& text) {
    if (ok)
        std::printf("  pass %s\n", text.c_str());
    verdict.check(ok, text);
}

std::string hex(uint16_t value) {
    char text[8];
    std::snprintf(text, sizeof text, "%04x", value);
    return text;
}

std::string us(Tick t) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f us", to_ns(t) / 1000);
    return text;
}

int frame_word(uint64_t nine_bits) {
    int data = (int)(nine_bits & 0x1FF);
    return data | (__builtin_popcount(data) & 1) << 9;
}

int idle_word(int pair) { return frame_word((15ull << 1 | 15ull << 17) >> (9 * pair)); }

bool plausible(int pair, int word) {
    if (word == idle_word(pair))
        return true;
    for (int b = 0; b < 8; b++)
        if (word == frame_word((uint64_t)b << 33 >> (9 * pair)))
            return true;
    return false;
}

// One candidate on every crossing: the eight towers of the seed window at position 0 at full
// scale, as the latency marker of the case passes has them
int steady_word(int link, int64_t) {
    int within = link % 18;
    for (int row = 1; row <= 2; row++) {
        if (within == 3 * row)
            return frame_word(0x100 | 0xFF);
        if (within == 3 * row + 1)
            return frame_word(0xFF);
    }
    return 0;
}

struct Bench {
    std::unique_ptr<Board> board;
    std::string label;

    Bench(const BoardOptions& options, const std::string& name) : board(new Board(options)), label(name) {
        for (int n = 0; n < LINKS; n++) {
            LinkTiming& lt = board->links.timing[n];
            lt.base = (Tick)(mix_hash(options.seed, n, 11) % (uint64_t)CROSSING) + ns(3);
            lt.jitter = options.link_jitter;
            lt.drift_rate = options.drift_ps_per_us * 1e-6;
            lt.drift_amplitude = options.drift_amplitude;
            lt.drift_offset = (Tick)(mix_hash(options.seed, n, 77) % (uint64_t)ns(1e6));
        }
        for (int p = 0; p < PAIRS; p++)
            board->out[p].plausible = plausible;
        board->start();
    }

    bool read(uint32_t address, uint16_t& value) { return board->vme_read(address, value); }
    bool write(uint32_t address, uint16_t value) { return board->vme_write(address, value); }
    uint16_t get(uint32_t address) {
        uint16_t value = 0xFFFF;
        read(address, value);
        return value;
    }

    // SYSRESET* for 1 us, then the first answer and the shortened sequencer times
    bool sysreset() {
        board->sysreset = true;
        board->run_until(board->now + ns(1000));
        return release(10, 20);
    }

    bool release(int lock_us, int return_us) {
        board->sysreset = false;
        board->orbit_first = board->crossing() + 20;
        board->run_until(board->now + ns(1000));
        uint16_t id = 0;
        if (!read(reg::ID, id) || id != reg::ID_VALUE) {
            verdict.fail(label + ": board ID reads " + hex(id) + " after SYSRESET*");
            return false;
        }
        return write(reg::LOCK_TIME, (uint16_t)lock_us) && write(reg::RETURN_TIME, (uint16_t)return_us);
    }

    // State 15 with traffic enabled, on the bunch clock where asked
    bool running(double limit_us, bool bunch_reference, const std::string& what) {
        Tick deadline = board->now + ns(1000 * limit_us);
        uint16_t seq = 0;
        while (board->now < deadline && !board->halted) {
            if (!read(reg::SEQ, seq))
                return false;
            if ((seq & 15) == reg::STATE_RUNNING && (seq & 64) && !(bunch_reference && (seq & 32)))
                return true;
            board->run_until(board->now + ns(2000));
        }
        verdict.fail(label + ": " + what + " within " + std::to_string((int)limit_us) + " us (SEQ " + hex(seq) + ")");
        return false;
    }

    bool aligned(double limit_us) {
        Tick deadline = board->now + ns(1000 * limit_us);
        for (int n = 0; n < LINKS; n++) {
            uint16_t value = 0;
            while (read(reg::LINK_STAT(n), value) && (value == reg::DEAD || (value & 3) != 1)) {
                if (board->now > deadline) {
                    verdict.fail(label + ": link " + std::to_string(n) + " aligned (LINK_STAT " + hex(value) + ")");
                    return false;
                }
                board->run_until(board->now + ns(2000));
            }
        }
        return !board->halted;
    }

    // The next falling edge of the bunch clock at least a microsecond ahead
    Tick falling_edge() const {
        int64_t k = board->crossing() + 40;
        return board->crossing_start(k) + CROSSING / 2;
    }

    Tick last_bit() const {
        Tick last = -1;
        for (int p = 0; p < PAIRS; p++)
            if (!board->out[p].times.empty())
                last = std::max(last, board->out[p].times.back());
        return last;
    }
};

// Cut frames
// Bits of every pair from a framed start ahead of an entry to state 1 up to where the pins
// stop. The frames before the entry give the payloads that the steady candidate produces.
// From the entry on each frame must be idle or one of those, with bcn bits one up from the
// frame before. Twelve zeros are the pin held low, no frame. Bits after the last whole
// frame that begin with a start bit are completed from the static pin, as the merger reads
// them, and judged alike.

struct CutMark {
    size_t start[PAIRS];
    bool framed = true;
};

CutMark mark_frames(Board& board) {
    CutMark mark;
    for (int p = 0; p < PAIRS; p++) {
        const OutputPair& out = board.out[p];
        mark.start[p] = 0;
        if (out.phase < 0 || out.frames.empty()) {
            mark.framed = false;
            continue;
        }
        Tick start = out.frames.back().start;
        mark.start[p] = (size_t)(std::lower_bound(out.times.begin(), out.times.end(), start) - out.times.begin());
    }
    return mark;
}

int decode_at(const std::vector<uint8_t>& bits, size_t start, bool& ok) {
    int word = 0;
    for (int i = 0; i < 10; i++)
        word |= bits[start + 1 + i] << i;
    ok = bits[start] == 1 && bits[start + 11] == 0 && (__builtin_popcount(word & 0x1FF) & 1) == ((word >> 9) & 1);
    return word;
}

struct CutTally {
    int entries = 0, whole = 0;
};

void check_cut(Board& board, const CutMark& mark, Tick entry, const std::string& what, CutTally& tally) {
    tally.entries++;
    if (!mark.framed) {
        verdict.fail(what + ": an output pair was not framed ahead of the entry");
        return;
    }
    std::string fault;
    int tail_bits = -1;
    Tick stop = -1;
    for (int p = 0; p < PAIRS && fault.empty(); p++) {
        std::vector<uint8_t> bits = board.out[p].bits;
        const std::vector<Tick>& times = board.out[p].times;
        stop = std::max(stop, times.back());
        int mask = p == 3 ? 0x3F : 0x3FF;
        std::set<int> seen;
        size_t s = mark.start[p];
        for (; s + 12 <= bits.size() && times[s] < entry; s += 12) {
            bool ok;
            int word = decode_at(bits, s, ok);
            if (ok && word != idle_word(p))
                seen.insert(word & mask);
        }
        if (seen.empty()) {
            fault = "pair " + std::to_string(p) + " sends no data frame ahead of the entry";
            break;
        }

        // The tail as the merger reads it
        size_t whole = s + (bits.size() - s) / 12 * 12;
        int tail = (int)(bits.size() - whole);
        tail_bits = std::max(tail_bits, tail);
        int level = (board.top->out_p >> p) & 1;
        if (tail > 0 && bits[whole] == 1)
            bits.resize(whole + 12, (uint8_t)level);
        int bcn = -1;
        bool after_idle = false;
        for (; s + 12 <= bits.size(); s += 12) {
            bool ok;
            int word = decode_at(bits, s, ok);
            if (ok && word == idle_word(p)) {
                after_idle = true;
                continue;
            }
            if (std::none_of(bits.begin() + s, bits.begin() + s + 12, [](uint8_t b) { return b; }))
                continue;
            int next = (word >> 6) & 7;
            bool own = ok && seen.count(word & mask) && (p != 3 || bcn < 0 || after_idle || next == ((bcn + 1) & 7));
            bcn = next;
            if (!own) {
                char text[200];
                std::snprintf(text, sizeof text, "pair %d frame %s reads %03x (%s framing)", p,
                              s >= whole ? ("cut after " + std::to_string(tail) + " bits").c_str()
                                         : ("at " + us(times[s])).c_str(),
                              word, ok ? "good" : "bad");
                fault = text;
                break;
            }
        }
    }
    char text[300];
    std::snprintf(text, sizeof text, "%s: pins stopped %.1f ns after the entry, %d bits after the last frame boundary%s%s",
                  what.c_str(), to_ns(stop - entry), tail_bits, fault.empty() ? "" : ", ", fault.c_str());
    judge(fault.empty(), text);
    if (fault.empty())
        tally.whole++;
}

void cut_frames(const BoardOptions& options, double ready_us) {
    Bench bench(options, "cut-frames");
    Board& board = *bench.board;
    if (!bench.sysreset() || !bench.running(ready_us, true, "running on the bunch clock") || !bench.aligned(200))
        return;
    board.links.pattern = steady_word;
    CutTally tally;

    // Entries in the order: RESET writes at DS0* offsets over a crossing, a lost lock, a lost
    // clock, SYSRESET*
    const int writes = 9;
    for (int entry = 0; entry < writes + 3; entry++) {
        board.run_until(board.now + ns(20000));
        CutMark mark = mark_frames(board);
        board.run_until(board.now + ns(2000));
        Tick at = 0;
        char what[120];
        if (entry < writes) {
            int bit = entry % 3;
            double offset = 0.8 + entry * 2.75;
            at = board.crossing_start(board.crossing() + 8) + ns(offset);
            std::snprintf(what, sizeof what, "RESET bit %d, DS0* %.2f ns into a crossing", bit, offset);
            if (!board.vme_write_at(at, reg::RESET, (uint16_t)(1 << bit)))
                return;
        } else if (entry == writes) {
            int64_t missing = board.crossing() + 8;
            at = board.crossing_start(missing);
            board.bunch.missing.push_back(missing);
            std::snprintf(what, sizeof what, "missing bunch-clock pulse (lock loss)");
        } else if (entry == writes + 1) {
            at = bench.falling_edge();
            board.bunch.outages.push_back({at, at + ns(100000)});
            std::snprintf(what, sizeof what, "bunch clock stopped for 100 us (clock loss)");
        } else {
            at = board.now + ns(200);
            board.run_until(at);
            board.sysreset = true;
            std::snprintf(what, sizeof what, "SYSRESET*");
        }
        board.run_until(at + ns(5000));
        Tick quiet = bench.last_bit();
        board.run_until(at + ns(8000));
        if (bench.last_bit() != quiet) {
            verdict.fail(std::string(what) + ": output pins still running 5 to 8 us after the entry");
            return;
        }
        check_cut(board, mark, at, what, tally);
        if (entry == writes + 2 && !bench.release(10, 20))
            return;
        if (!bench.running(ready_us, true, "running again") || !bench.aligned(200))
            return;
    }
    std::printf("  cut-frames: %d of %d entries left whole frames\n", tally.whole, tally.entries);
    judge(!board.halted, "cut-frames run completes, " + us(board.now) + " simulated");
}

// Equal clocks
// The oscillator at exactly the bunch clock's frequency. Each lock's divider resync is
// watched from the state 2 before it: RETRIES is read there and again once state 4 is left,
// and a state 4 that lasts 60 us is a failure. A CLKDIVF start fixed to one edge keeps every
// try alike, as two clocks of one frequency do.

struct LockResult {
    bool done = false;
    int tries = -1;
    uint16_t domains = 0;
};

LockResult watch_lock(Bench& bench, bool oscillator, const std::string& start_mode, double limit_us) {
    Board& board = *bench.board;
    LockResult result;
    Tick deadline = board.now + ns(1000 * limit_us);
    uint16_t seq = 0, base = 0;
    bool armed = false;
    Tick in_four = -1;
    while (board.now < deadline && !board.halted) {
        if (!bench.read(reg::SEQ, seq))
            return result;
        int state = seq & 15;
        bool on_osc = seq & 32;
        if (!armed && on_osc == oscillator && (state == 1 || state == 2)) {
            base = bench.get(RETRIES);
            board.options.divider_start = start_mode;
            armed = true;
        } else if (armed && state == 4) {
            if (in_four < 0)
                in_four = board.now;
            if (board.now - in_four > ns(60000)) {
                result.tries = bench.get(RETRIES) - base;
                result.domains = bench.get(reg::DOMAINS);
                return result;
            }
        } else if (armed && in_four >= 0 && state >= 5) {
            result.tries = bench.get(RETRIES) - base;
            result.domains = bench.get(reg::DOMAINS);
            result.done = true;
            return result;
        }
        board.run_until(board.now + ns(1000));
    }
    return result;
}

void equal_clocks(const BoardOptions& options, double ready_us) {
    const int limit = 4;

    // Oscillator reference: the edge clock is locked to clk_o, so the offset does not matter
    for (const char* mode : {"early", "late"}) {
        BoardOptions equal = options;
        equal.osc_ppm = 0;
        equal.divider_start = mode;
        Bench bench(equal, std::string("oscillator reference, CLKDIVF ") + mode);
        // A RETURN_TIME of 60 ms keeps the board in holdover, where DOMAINS still shows
        // this lock's divider phases when it is read.
        bench.board->sysreset = true;
        bench.board->run_until(ns(1000));
        if (!bench.release(2, 60000))
            continue;
        LockResult r = watch_lock(bench, true, mode, ready_us);
        char text[200];
        std::snprintf(text, sizeof text, "%s: divider phase 0 on both sides after %d wrong tries (limit %d), DOMAINS %s",
                      bench.label.c_str(), r.tries, limit, hex(r.domains).c_str());
        judge(r.done && r.tries >= 0 && r.tries <= limit && !(r.domains & 0x300), text);
    }

    // Bunch-clock reference at offsets of the oscillator's rising edge after the bunch clock's
    const double offsets[] = {3.4, 3.9, 4.3, 4.9, 9.3, 16.0, 21.5};
    for (double offset : offsets)
        for (const char* mode : {"early", "late"}) {
            BoardOptions equal = options;
            equal.osc_ppm = 0;
            equal.osc_phase = ns(offset);
            equal.divider_start = "alternate";
            char label[120];
            std::snprintf(label, sizeof label, "oscillator %.1f ns after the bunch clock, CLKDIVF %s", offset, mode);
            Bench bench(equal, label);
            bench.board->sysreset = true;
            bench.board->run_until(ns(1000));
            if (!bench.release(2, 5))
                continue;
            LockResult r = watch_lock(bench, false, mode, ready_us);
            bool up = r.done && bench.running(200, true, "state 15 on the bunch clock");
            if (up)
                r.domains = bench.get(reg::DOMAINS);
            char text[200];
            std::snprintf(text, sizeof text, "%s: state 15 with divider phase 0 on both sides after %d wrong tries "
                          "(limit %d), DOMAINS %s", label, r.tries, limit, hex(r.domains).c_str());
            judge(up && r.tries >= 0 && r.tries <= limit && !(r.domains & 0x300), text);
        }
}

// Clock loss as a fault
// The bunch clock stops low from a falling edge. LOCK falls as the PLL model has it
// (--pll-unlock-us, which the device does within two missing reference periods).

void fault_registers(Bench& bench, Tick stop, const std::string& what) {
    uint16_t seq = bench.get(reg::SEQ), losses = bench.get(reg::LOSSES), unlocks = bench.get(UNLOCKS),
             sticky = bench.get(reg::STICKY), domains = bench.get(reg::DOMAINS);
    Tick last = bench.last_bit();
    char text[300];
    std::snprintf(text, sizeof text, "%s: 1 us after the last edge SEQ %s, LOSSES %d, UNLOCKS %d, STICKY %s, DOMAINS %s",
                  what.c_str(), hex(seq).c_str(), losses, unlocks, hex(sticky).c_str(), hex(domains).c_str());
    judge((seq & 15) == 1 && (seq & 32) && losses == 1 && unlocks == 0 && (sticky & 0x40) &&
                      !(sticky & 0x80) && (domains & 8),
                  text);
    std::snprintf(text, sizeof text, "%s: output pins static from %.3f us after the last edge", what.c_str(),
                  to_ns(last - stop) / 1000);
    judge(last < stop + ns(1000), text);
}

bool clear_faults(Bench& bench) {
    return bench.write(reg::LOSSES, 0) && bench.write(UNLOCKS, 0) && bench.write(reg::STICKY, 0xFFFF);
}

void clockloss_fault(const BoardOptions& options, double ready_us) {
    Bench bench(options, "clockloss-fault");
    Board& board = *bench.board;
    std::printf("  PLL LOCK falls %.3f us after the last reference edge\n",
                to_ns(std::max(options.pll.unlock_delay, (Tick)(1.5 * CROSSING))) / 1000);
    if (!bench.sysreset() || !bench.write(reg::LOSS_TIME, 20) || !bench.running(ready_us, true, "running on the bunch clock"))
        return;

    // The clock stays away for 1.5 ms
    if (!clear_faults(bench))
        return;
    Tick stop = bench.falling_edge();
    Tick back = stop + ns(1500000);
    board.bunch.outages.push_back({stop, back});
    size_t first[PAIRS];
    for (int p = 0; p < PAIRS; p++)
        first[p] = board.out[p].frames.size();
    board.run_until(stop + ns(1000));
    fault_registers(bench, stop, "lost for 1.5 ms");
    board.run_until(back - ns(5000));
    Tick first_idle = NEVER;
    int idle = 0, other = 0;
    for (int p = 0; p < PAIRS; p++)
        for (size_t i = first[p]; i < board.out[p].frames.size(); i++) {
            const OutFrame& f = board.out[p].frames[i];
            bool good = f.ok && f.word == idle_word(p);
            if (f.start > stop + ns(1000) && good)
                first_idle = std::min(first_idle, f.start);
            if (f.start >= stop + ns(1200000))
                (good ? idle : other)++;
        }
    uint16_t seq = bench.get(reg::SEQ);
    char text[300];
    std::snprintf(text, sizeof text, "lost for 1.5 ms: from 1.2 ms %d idle and %d other frames, the first idle frame at "
                  "%.1f us after the last edge, SEQ %s before the return", idle, other,
                  first_idle == NEVER ? -1.0 : to_ns(first_idle - stop) / 1000, hex(seq).c_str());
    judge(idle > 0 && other == 0 && (seq & 15) == 6 && (seq & 32), text);
    board.run_until(back);
    if (!bench.running(ready_us, true, "running on the bunch clock after the 1.5 ms loss"))
        return;

    // Three accepts, then the clock away for 100 us with RETURN_TIME 5
    if (!bench.write(reg::RETURN_TIME, 5) || !bench.write(RO_ENABLE, 1))
        return;
    int64_t now = board.crossing();
    for (int i = 1; i <= 3; i++)
        board.l1a_crossings.insert(now + 20 * i);
    board.run_until(board.crossing_start(now + 100));
    uint16_t accepts = bench.get(ACCEPTS_LO);
    judge(accepts == 3, "three accepts counted ahead of the loss (ACCEPTS " + std::to_string(accepts) + ")");
    if (!clear_faults(bench))
        return;
    stop = bench.falling_edge();
    back = stop + ns(100000);
    board.bunch.outages.push_back({stop, back});
    board.run_until(stop + ns(1000));
    fault_registers(bench, stop, "lost for 100 us");
    board.run_until(back);
    if (!bench.running(ready_us, true, "back in state 15 on the bunch clock after the 100 us loss"))
        return;
    Tick resumed = board.now;
    uint16_t losses = bench.get(reg::LOSSES), unlocks = bench.get(UNLOCKS);
    accepts = bench.get(ACCEPTS_LO);
    now = board.crossing();
    board.l1a_crossings.insert(now + 20);
    size_t events = board.readout.size();
    board.run_until(board.crossing_start(now + 200));
    int number = -1;
    for (size_t i = events; i + 1 < board.readout.size(); i++)
        if ((board.readout[i].frame >> 16) == 0xA) {
            number = board.readout[i + 1].frame;
            break;
        }
    uint16_t after = bench.get(ACCEPTS_LO);
    std::snprintf(text, sizeof text, "lost for 100 us: state 15 at %.1f us after the last edge with LOSSES %d, UNLOCKS %d, "
                  "ACCEPTS %d, and the next accept numbered %d (ACCEPTS %d)", to_ns(resumed - stop) / 1000, losses,
                  unlocks, accepts, number, after);
    judge(losses == 1 && unlocks == 0 && accepts == 0 && number == 0 && after == 1, text);
    judge(!board.halted, "clockloss-fault run completes, " + us(board.now) + " simulated");
}

}  // namespace

bool is_resume_scenario(const std::string& scenario) {
    return scenario == "cut-frames" || scenario == "equal-clocks" || scenario == "clockloss-fault";
}

void run_resume_scenario(const std::string& scenario, const BoardOptions& options, double ready_us) {
    if (scenario == "cut-frames")
        cut_frames(options, ready_us);
    else if (scenario == "equal-clocks")
        equal_clocks(options, ready_us);
    else
        clockloss_fault(options, ready_us);
}
