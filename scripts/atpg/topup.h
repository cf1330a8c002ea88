// Deterministic patterns for faults that random patterns leave
#pragma once

#include <string>
#include <vector>

#include "frame.h"

struct TopUp {
  long long tried = 0, untried = 0, detected = 0, redundant = 0, sram_data = 0, aborted = 0, kept = 0;
};

TopUp top_up(const Frame& frame, std::vector<Fault>& faults, const std::vector<int>& targets, double seconds,
             double fault_seconds, unsigned effort, Random& random);

void dump_patterns(const Frame& frame, const std::vector<std::vector<Value>>& blocks,
                   const std::vector<uint64_t>& masks, int count, const std::string& path);
