// Top-level testbench of tau_top: scenarios at the host bus and link pins
#pragma once

#include <string>
#include <vector>

#include "board.h"

// Reads of ID and writes of SCRATCH that the master gives up before DTACK*, DS0* held from
// shortest to longest, each followed by a normal read
bool abandoned_cycles(Board& board, const std::string& where, Tick step, Tick shortest, Tick longest);

// Cycles that follow a DTACK* which DS0* rises against before the next oscillator edge: write
// and read pairs, staging writes at full speed and a random master, every cycle judged at the
// pins
bool released_cycles(Board& board, const std::string& where);

// Cycles of this board's after another board's cycle with DS0* high 5 to 54 ns between them, and
// after cycles of its own that the master gives up, every cycle judged at the pins
bool other_cycles(Board& board, const std::string& where);

// Latency against the arrival phase: the earliest links' start bits at one phase of the
// crossing, and the other links exactly one and two crossings later
struct PhasePlan {
    std::array<Tick, LINKS> base;
    std::string label;
};
struct PhaseResult {
    std::string label;
    std::vector<int> latencies;
    int ring_offset = -1;
    int arrival_lag = -1;
};
std::vector<PhasePlan> phase_plans(int count);
void judge_phases(const std::vector<PhaseResult>& results, int limit);

// Start bits moved after timing-in: the cabling of phase_plans with every link at the middle
// of one arrival bit, and the runs' figures
PhasePlan arrival_bit_plan(int bit);
struct StepResult {
    std::string label;
    std::vector<int> latencies;
    int ring_offset = -1;
};
void judge_steps(const std::vector<StepResult>& results, int limit, bool forced);
