// Top-level testbench of tau_top: entries to sequencer state 1 and the resumes after them
#pragma once

#include <string>

#include "board.h"

bool is_resume_scenario(const std::string& scenario);

// Runs one of the scenarios above on boards of its own and records its checks
void run_resume_scenario(const std::string& scenario, const BoardOptions& options, double ready_us);
