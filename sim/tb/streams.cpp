// Clock sources, input link streams and output deserializers
#include <algorithm>

#include "harness.h"

uint64_t mix_hash(uint64_t a, uint64_t b, uint64_t c) {
    uint64_t h = a * 0x9E3779B97F4A7C15ull ^ (b + 0x632BE59BD9B4E019ull) * 0xBF58476D1CE4E5B9ull;
    h ^= (c + 0x94D049BB133111EBull) * 0xD6E8FEB86659FD93ull;
    h ^= h >> 31;
    h *= 0x9E3779B97F4A7C15ull;
    return h ^ (h >> 29);
}

// Bunch clock
// Rising edges fall at phase + k x 24,000 ticks. An outage holds the pin low, a missing
// crossing loses its whole pulse, and a runt adds a high pulse of its own width.

bool BunchClock::nominal_suppressed(int64_t edge) const {
    Tick t = phase + edge * (CROSSING / 2);
    for (const Outage& o : outages)
        if (t >= o.from && t < o.to)
            return true;
    int64_t crossing = floor_div(edge, 2);
    return std::find(missing.begin(), missing.end(), crossing) != missing.end();
}

bool BunchClock::level_at(Tick t) const {
    for (const Runt& r : runts)
        if (t >= r.at && t < r.at + r.width)
            return true;
    int64_t edge = floor_div(t - phase, CROSSING / 2);
    if (floor_mod(edge, 2) != 0 || nominal_suppressed(edge))
        return false;
    return true;
}

Tick BunchClock::next_change(Tick after) const {
    Tick best = NEVER;
    for (const Runt& r : runts) {
        if (r.at > after)
            best = std::min(best, r.at);
        if (r.at + r.width > after)
            best = std::min(best, r.at + r.width);
    }
    int64_t edge = floor_div(after - phase, CROSSING / 2) + 1;
    for (int i = 0; i < 400000; i++, edge++) {
        Tick t = phase + edge * (CROSSING / 2);
        if (t >= best)
            break;
        if (level_at(t) != level_at(t - 1))
            return t;
    }
    return best;
}

Tick Oscillator::next_change(Tick after) const {
    int64_t k = (int64_t)std::floor((after - phase) / half_period);
    while (edge_time(k) <= after)
        k++;
    return edge_time(k);
}

bool Oscillator::level_at(Tick t) const {
    int64_t k = (int64_t)std::floor((t - phase) / half_period);
    while (edge_time(k + 1) <= t)
        k++;
    while (edge_time(k) > t)
        k--;
    return floor_mod(k, 2) == 0;
}

// Input links
// Bit index b of a link belongs to system crossing floor(b / 12), bit time b mod 12: start bit,
// d0 to d9, stop bit. Its leading transition is at base + 2,000 b ticks, moved by the
// link's drift (a triangle of given slope and amplitude) and by its own jitter.

int LinkStreams::word(int link, int64_t crossing) const {
    if (pattern)
        return pattern(link, crossing);
    auto it = words.find(crossing);
    return it == words.end() ? 0 : it->second[link];
}

int LinkStreams::bit(int link, int64_t index) const {
    int64_t crossing = floor_div(index, 12);
    int position = (int)floor_mod(index, 12);
    if (position == 0)
        return 1;
    if (position == 11)
        return 0;
    return (word(link, crossing) >> (position - 1)) & 1;
}

Tick LinkStreams::drift(int link, Tick t) const {
    const LinkTiming& lt = timing[link];
    if (lt.drift_rate <= 0.0 || lt.drift_amplitude == 0)
        return 0;
    Tick period = (Tick)(4.0 * lt.drift_amplitude / lt.drift_rate);
    double u = 4.0 * (double)floor_mod(t + lt.drift_offset, period) / (double)period;
    double d = u < 1.0 ? u : u < 3.0 ? 2.0 - u : u - 4.0;
    return (Tick)std::llround(d * lt.drift_amplitude);
}

Tick LinkStreams::boundary(int link, int64_t index, Tick start) const {
    Tick jitter = 0;
    Tick peak = timing[link].jitter;
    if (peak > 0)
        jitter = (Tick)(mix_hash(seed, link, index) % (uint64_t)(2 * peak + 1)) - peak;
    return start + index * BIT_TIME + jitter;
}

int LinkStreams::tap(int link) const {
    int cell = timing[link].delayf;
    return cell < 0 ? 0 : registry.cells[cell].tap;
}

int LinkStreams::sample(int link, Tick t) const {
    Tick seen = t - tap(link) * TAP_DELAY;
    Tick start = timing[link].base + drift(link, seen);
    int64_t index = floor_div(seen - start, BIT_TIME);
    Tick here = boundary(link, index, start);
    Tick next = boundary(link, index + 1, start);
    if (seen < here) {
        next = here;
        here = boundary(link, --index, start);
    } else if (seen >= next) {
        here = next;
        next = boundary(link, ++index, start);
    }
    int value = bit(link, index);
    bool near_rise = 2 * (seen - here) < window && value != bit(link, index - 1);
    bool near_next = 2 * (next - seen) <= window && value != bit(link, index + 1);
    if (near_rise || near_next)
        return (int)(mix_hash(seed ^ 0x5A5A, link, (uint64_t)t) & 1);
    return value;
}

Tick LinkStreams::arrival(int link, int64_t crossing) const {
    Tick nominal = timing[link].base + crossing * CROSSING;
    return nominal + drift(link, nominal);
}

int64_t LinkStreams::pin_crossing(int link, int64_t crossing) const {
    return floor_div(arrival(link, crossing), CROSSING);
}

// Output pairs
// Framing locks on the one bit phase at which the last eight frames all have their start and
// stop bits, even parity and a word that can be on the pins at that time (idle, or a data
// frame of an empty crossing). Once locked, a bad start or stop bit counts as a framing error.

int OutputPair::decode(size_t start, bool& ok) const {
    int word = 0;
    for (int i = 0; i < 10; i++)
        word |= bits[start + 1 + i] << i;
    int parity = __builtin_popcount(word & 0x1FF) & 1;
    ok = bits[start] == 1 && bits[start + 11] == 0 && parity == ((word >> 9) & 1);
    return word;
}

void OutputPair::try_lock() {
    if (bits.size() < 12 * 9)
        return;
    int found = -1, count = 0;
    for (int p = 0; p < 12; p++) {
        bool good = true;
        for (int f = 1; f <= 8 && good; f++) {
            size_t start = bits.size() - 12 * f - 12 + p;
            bool ok;
            int word = decode(start, ok);
            good = ok && (!plausible || plausible(pair, word));
        }
        if (good) {
            found = p;
            count++;
        }
    }
    if (count == 1) {
        phase = found;
        next_start = bits.size() - 12 * 9 + found;
    }
}

void OutputPair::push(int bit, Tick t) {
    bits.push_back((uint8_t)bit);
    times.push_back(t);
    if (phase < 0) {
        if (bits.size() % 12 == 0)
            try_lock();
        return;
    }
    while (next_start + 12 <= bits.size()) {
        bool ok;
        int word = decode(next_start, ok);
        frames.push_back({word, times[next_start], ok});
        if (!ok) {
            framing_errors.push_back(times[next_start]);
            if (bits[next_start] != 1 || bits[next_start + 11] != 0) {
                // Lost framing: the serializer stopped or restarted, so the last frames before
                // the break may be cut short and are dropped. Framing is looked for again.
                frames.pop_back();
                for (int i = 0; i < 2 && !frames.empty() && frames.back().start >= times[next_start] - 3 * 12 * BIT_TIME; i++)
                    frames.pop_back();
                phase = -1;
                next_start = 0;
                return;
            }
        }
        next_start += 12;
    }
}
