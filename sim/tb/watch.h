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

    // Copies of one cfg_sync into its fast domain: the phase of the array cycle pattern (0 to
    // 4, -1 before the slots are known) in which each arrives and in which it is taken
    struct Copy { Tick arrived; int phase; Tick taken; int taken_phase; };
    struct Settings { std::string name; std::vector<Copy> copies; };

    bool recording = false;
    const Tick* clock = nullptr;
    std::vector<Receiver> receivers;
    std::vector<Sweep> sweeps;
    std::vector<Slot> slots;
    std::vector<Settings> settings;

    const Settings* settings_named(const std::string& part) const {
        for (const auto& s : settings)
            if (s.name.find(part) != std::string::npos)
                return &s;
        return nullptr;
    }

    void clear() {
        for (auto& r : receivers)
            r.writes.clear();
        for (auto& s : sweeps)
            s.probes.clear();
        slots.clear();
    }
};
extern LinkWatch watch;
