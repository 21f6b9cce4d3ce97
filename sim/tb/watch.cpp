// DPI side of the watchers in link_watch.v
#include "Vtb_top__Dpi.h"
#include "watch.h"

LinkWatch watch;

extern "C" int watch_rx_attach() {
    watch.receivers.push_back({svGetNameFromScope(svGetScope()), {}});
    return (int)watch.receivers.size();
}

extern "C" void watch_rx_write(int handle, int crossing, int armed, int valid, int tag, int mode, int tap) {
    if (watch.recording && handle > 0 && handle <= (int)watch.receivers.size())
        watch.receivers[handle - 1].writes.push_back({crossing, armed != 0, valid != 0, tag, mode, tap});
}

extern "C" int watch_sweep_attach() {
    watch.sweeps.push_back({svGetNameFromScope(svGetScope()), {}});
    return (int)watch.sweeps.size();
}

extern "C" void watch_sweep_probe(int handle, int crossing, int served) {
    if (watch.recording && handle > 0 && handle <= (int)watch.sweeps.size())
        watch.sweeps[handle - 1].probes.push_back({crossing, served});
}

extern "C" void watch_ring_slot(int bcn, int lag, const svBitVecVal* ok, const svBitVecVal* tag_error,
                                const svBitVecVal* word) {
    if (!watch.recording)
        return;
    LinkWatch::Slot slot;
    slot.time = watch.clock ? *watch.clock : 0;
    slot.bcn = bcn;
    slot.lag = lag;
    slot.ok = (uint64_t)ok[0] | (uint64_t)(ok[1] & 15) << 32;
    slot.tag_error = (uint64_t)tag_error[0] | (uint64_t)(tag_error[1] & 15) << 32;
    for (int n = 0; n < LINKS; n++) {
        int bit = 10 * n;
        uint64_t pair = word[bit / 32] | (bit / 32 + 1 < 12 ? (uint64_t)word[bit / 32 + 1] << 32 : 0);
        slot.word[n] = (uint16_t)((pair >> (bit % 32)) & 0x3FF);
    }
    watch.slots.push_back(slot);
}

// A new board of the same design attaches under the same names, and starts afresh
extern "C" int watch_cfg_attach() {
    std::string name = svGetNameFromScope(svGetScope());
    for (size_t i = 0; i < watch.settings.size(); i++)
        if (watch.settings[i].name == name) {
            watch.settings[i].copies.clear();
            return (int)i + 1;
        }
    watch.settings.push_back({name, {}});
    return (int)watch.settings.size();
}

// The copies are kept at all times, because the scenarios that steer host writes look them up
// outside the recording of a rate pass
extern "C" void watch_cfg_event(int handle, int taken, int cycle, int previous) {
    if (handle <= 0 || handle > (int)watch.settings.size())
        return;
    int phase = previous == 3 ? 3 + cycle : previous == 2 ? cycle : -1;
    if (phase > 4)
        phase = -1;
    Tick now = watch.clock ? *watch.clock : 0;
    auto& copies = watch.settings[handle - 1].copies;
    if (!taken)
        copies.push_back({now, phase, -1, -1});
    else if (!copies.empty() && copies.back().taken < 0) {
        copies.back().taken = now;
        copies.back().taken_phase = phase;
    }
}
