// Top-level testbench of tau_top: what the watchers in link_watch.v report
#pragma once

#include "harness.h"

struct LinkWatch {
    // Ring write of a receiver, in the receiver's own count of crossings
    struct Write { int crossing; bool armed, valid; int tag, mode, tap; };
    struct Receiver { std::string name; std::vector<Write> writes; };
    // Control cycle of a side's controller spent in a measurement, with its served receiver
    struct Probe { int crossing, served; };
    struct Sweep { std::string name; std::vector<Probe> probes; };
    // What the rings present in one array slot
    struct Slot {
        Tick time;
        int bcn, lag;
        uint64_t ok, tag_error;
        std::array<uint16_t, LINKS> word;
    };

    bool recording = false;
    const Tick* clock = nullptr;
    std::vector<Receiver> receivers;
    std::vector<Sweep> sweeps;
    std::vector<Slot> slots;

    void clear() {
        for (auto& r : receivers)
            r.writes.clear();
        for (auto& s : sweeps)
            s.probes.clear();
        slots.clear();
    }
};
extern LinkWatch watch;
