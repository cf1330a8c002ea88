// Stuck-at fault simulation of the capture cycle of a full-scan netlist
#pragma once

#include <cstdint>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

struct Failure : std::runtime_error {
  using std::runtime_error::runtime_error;
};

// Three-valued words of 64 patterns: a bit set in one is a known 1, in zero a
// known 0, and in neither an unknown.
struct Value {
  uint64_t one = 0;
  uint64_t zero = 0;
};

inline bool operator==(const Value& a, const Value& b) { return a.one == b.one && a.zero == b.zero; }
inline bool operator!=(const Value& a, const Value& b) { return !(a == b); }

constexpr Value kZero{0, ~0ull};
constexpr Value kOne{~0ull, 0};
constexpr Value kUnknown{0, 0};

// Reverse Polish code of a cell function. An entry of 0 or more pushes that
// input, the negative ones are operators and constants.
enum Op : int { kNot = -1, kAnd = -2, kOr = -3, kXor = -4, kConst0 = -5, kConst1 = -6 };

struct Program {
  std::vector<int> code;
  bool empty() const { return code.empty(); }
};

Program compile_expression(const std::string& text, const std::unordered_map<std::string, int>& pins,
                           const std::string& where);
Value evaluate(const Program& program, const Value* inputs);
Value evaluate_indirect(const Program& program, const Value* values, const int* nodes);
Program append_program(Program base, const Program& tail, const std::vector<int>& input_map);

enum class Kind { Comb, Tie, Flop, Latch, Gate, Macro, Physical, Tristate };

struct Cell {
  std::string name;
  Kind kind = Kind::Comb;
  std::vector<std::string> pins;
  std::vector<bool> output;
  std::vector<std::string> role;
  std::unordered_map<std::string, int> index;
  std::vector<Program> function;
  Program next, clear, preset, enable, data;
  int clock = -1;
  bool clock_inverted = false;
  std::vector<int> state;  // per pin: -1, 0 for the state, 1 for its inverse
};

struct Library {
  std::vector<Cell> cells;
  std::unordered_map<std::string, int> index;
  void read(const std::string& path);
};

// Pins of an instance whose master has no model: a macro or a black-box module
struct BoxPin {
  std::string name;
  bool output = false;
  int net = -1;
};

struct Leaf {
  std::string name;
  int cell = -1;  // index into the library, or -1 for a black-box module
  std::string box_module;
  std::vector<int> nets;  // per cell pin, -1 when unconnected
  std::vector<BoxPin> box_pins;
};

struct Port {
  std::string name;
  std::string base;
  bool output = false;
  int net = -1;
};

struct Design {
  std::vector<std::string> net_names;
  std::vector<Leaf> leaves;
  std::vector<Port> ports;
  int const0 = 0;
  int const1 = 1;
  int assigned_aliases = 0;
};

Design read_design(const std::vector<std::string>& files, const std::string& top,
                   const std::vector<std::string>& black_boxes, const Library& library);
