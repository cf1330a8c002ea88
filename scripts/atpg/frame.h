// Combinational frame of the capture cycle and its fault list
#pragma once

#include <string>
#include <vector>

#include "atpg.h"

struct Settings {
  std::vector<std::pair<std::string, int>> tied, resets, scan_enables;
  std::vector<std::string> clocks, held_clocks, scan_ports;
  std::vector<int> clock_group;  // group of each pulsed clock, one group pulsed per pattern
};

struct FrameGate {
  int out = -1;
  std::vector<int> in;
  std::vector<int> pin;  // cell pin of each input, -1 for an added input
  Program program;
  int leaf = -1;
  int level = 0;
};

enum Source : char { kDriven, kFree, kFixed0, kFixed1, kUnknownSource, kPulse };

// Where a constant under the test settings comes from
enum Origin : int { kFromTie = 1, kFromScanEnable = 2, kFromReset = 4 };

enum Class : int {
  kTestable,
  kClockTree,
  kScanPath,
  kScanEnable,
  kAsyncReset,
  kTied,
  kSramOnly,
  kUnused,
  kSramData,
  kRedundant,
  kClasses
};

const char* class_name(int cls);

struct Fault {
  int leaf = -1;
  int pin = -1;
  int value = 0;
  int node = -1;  // stem fault on this node, or
  int gate = -1;  // the input of this gate
  int input = -1;
  int other_gate = -1;  // a clear or set pin also acts on the flop's output
  int other_input = -1;
  int cls = kTestable;
  int representative = -1;
  bool detected = false;
  bool aborted = false;
};

struct Frame {
  const Design* design = nullptr;
  const Library* library = nullptr;
  int nodes = 0;
  std::vector<std::string> names;
  std::vector<FrameGate> gates;  // topological order
  std::vector<int> driver;
  std::vector<char> source;
  std::vector<std::vector<std::pair<int, int>>> fanout;  // gate and input
  std::vector<char> observed;
  std::vector<char> clock_net;
  std::vector<char> clock_leaf;
  std::vector<int> constant;  // 0, 1 or -1
  std::vector<int> origin;
  std::vector<int> leaf_gate;  // frame gate of a comb, latch or flop capture, or gate enable
  std::vector<int> held_gate;  // output of a flop with a clear or set, as the clear or set leaves it
  std::vector<int> flop_state;  // state node of each flop leaf, -1 otherwise
  std::vector<int> pulse;  // node that tells whether a clock group pulses, when there are several
  std::vector<std::string> group_names;
  int levels = 0;

  // Counts for the report
  int flops = 0, clocked_flops = 0, gated_flops = 0, falling_edge_flops = 0, held_flops = 0;
  int clock_gates = 0, lockup_latches = 0, macros = 0, boxes = 0, physical = 0, clock_cells = 0;
  int primary_inputs = 0, primary_outputs = 0, observed_points = 0, unknown_sources = 0;
};

Frame build_frame(const Design& design, const Library& library, const Settings& settings);
std::vector<Fault> list_faults(const Frame& frame);
void classify(const Frame& frame, std::vector<Fault>& faults);
int collapse(const Frame& frame, std::vector<Fault>& faults);
std::string fault_name(const Frame& frame, const Fault& fault);

struct Simulator {
  const Frame& frame;
  std::vector<Value> good;
  std::vector<Value> faulty;
  std::vector<unsigned> stamp;
  std::vector<unsigned> scheduled;
  std::vector<std::vector<int>> buckets;
  unsigned epoch = 0;

  explicit Simulator(const Frame& frame);
  void load(const std::vector<Value>& sources);
  uint64_t detect(const Fault& fault);
};

struct Random {
  uint64_t state;
  uint64_t next() {
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return state * 0x2545F4914F6CDD1Dull;
  }
};

std::vector<Value> random_sources(const Frame& frame, Random& random);
