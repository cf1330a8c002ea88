// SAT patterns for the faults left by random patterns, and the pattern dump

#include <chrono>
#include <fstream>
#include <unordered_map>

#include <z3++.h>

#include "topup.h"

namespace {

// Values are rail pairs, one and zero, so that an unknown SRAM output is neither.
using Rails = std::pair<z3::expr, z3::expr>;

Rails encode(z3::context& context, const Program& program, const std::vector<Rails>& inputs) {
  std::vector<Rails> stack;
  for (int op : program.code) {
    if (op >= 0) {
      stack.push_back(inputs[op]);
      continue;
    }
    if (op == kConst0 || op == kConst1) {
      stack.emplace_back(context.bool_val(op == kConst1), context.bool_val(op == kConst0));
      continue;
    }
    if (op == kNot) {
      std::swap(stack.back().first, stack.back().second);
      continue;
    }
    Rails b = stack.back();
    stack.pop_back();
    Rails a = stack.back();
    stack.pop_back();
    if (op == kAnd) stack.emplace_back(a.first && b.first, a.second || b.second);
    else if (op == kOr) stack.emplace_back(a.first || b.first, a.second && b.second);
    else stack.emplace_back((a.first && b.second) || (a.second && b.first), (a.first && b.first) || (a.second && b.second));
  }
  return stack.back();
}

enum Outcome { kFound, kNone, kUndecided };

// One fault: good and faulty copies of its fanout cone over the cone's support
Outcome solve(const Frame& frame, const Fault& fault, bool unknown_sram, double seconds, unsigned effort,
              std::vector<int>& assigned, std::vector<char>& bits) {
  int site = fault.node >= 0 ? fault.node : frame.gates[fault.gate].out;
  std::vector<char> in_cone(frame.gates.size(), 0), needed(frame.gates.size(), 0);
  std::vector<int> work = {site};
  std::vector<char> node_in_cone(frame.nodes, 0);
  node_in_cone[site] = 1;
  bool observed = frame.observed[site];
  if (fault.other_gate >= 0) {
    int other = frame.gates[fault.other_gate].out;
    work.push_back(other);
    node_in_cone[other] = 1;
    observed |= frame.observed[other] != 0;
  }
  auto faulty_gate = [&](int g) { return g == fault.gate || g == fault.other_gate; };
  while (!work.empty()) {
    int node = work.back();
    work.pop_back();
    for (auto [g, i] : frame.fanout[node]) {
      if (in_cone[g]) continue;
      in_cone[g] = 1;
      int out = frame.gates[g].out;
      if (!node_in_cone[out]) {
        node_in_cone[out] = 1;
        observed |= frame.observed[out] != 0;
        work.push_back(out);
      }
    }
  }
  if (!observed) return kNone;

  // Support of the cone and of the site
  std::vector<int> support;
  for (size_t g = 0; g < frame.gates.size(); g++)
    if (in_cone[g]) work.push_back(static_cast<int>(g));
  if (fault.gate >= 0) work.push_back(fault.gate);
  if (fault.other_gate >= 0) work.push_back(fault.other_gate);
  if (fault.node >= 0 && frame.driver[site] >= 0) work.push_back(frame.driver[site]);
  while (!work.empty()) {
    int g = work.back();
    work.pop_back();
    if (needed[g]) continue;
    needed[g] = 1;
    for (int node : frame.gates[g].in)
      if (frame.driver[node] >= 0 && !needed[frame.driver[node]]) work.push_back(frame.driver[node]);
  }

  z3::context context;
  std::unordered_map<int, Rails> good, bad;
  std::unordered_map<int, z3::expr> variables;
  auto good_of = [&](int node) -> Rails {
    auto found = good.find(node);
    if (found != good.end()) return found->second;
    z3::expr high = context.bool_val(true), low = context.bool_val(false);
    Rails rails(low, low);
    if (frame.source[node] == kFixed0) rails = Rails(low, high);
    else if (frame.source[node] == kFixed1) rails = Rails(high, low);
    else if (frame.source[node] == kFree || frame.source[node] == kPulse || !unknown_sram) {
      z3::expr v = context.bool_const(("n" + std::to_string(node)).c_str());
      variables.emplace(node, v);
      rails = Rails(v, !v);
    }
    good.emplace(node, rails);
    return rails;
  };
  auto differ = [](const Rails& a, const Rails& b) { return (a.first && b.second) || (a.second && b.first); };
  for (size_t g = 0; g < frame.gates.size(); g++) {
    if (!needed[g]) continue;
    const FrameGate& gate = frame.gates[g];
    std::vector<Rails> inputs;
    for (int node : gate.in) inputs.push_back(good_of(node));
    good.emplace(gate.out, encode(context, gate.program, inputs));
  }
  Rails stuck(context.bool_val(fault.value == 1), context.bool_val(fault.value == 0));
  auto bad_of = [&](int node) -> Rails {
    auto found = bad.find(node);
    return found != bad.end() ? found->second : good_of(node);
  };
  if (fault.node >= 0) bad.emplace(site, stuck);
  z3::expr_vector differences(context);
  if (fault.node >= 0 && frame.observed[site]) differences.push_back(differ(good_of(site), bad_of(site)));
  for (size_t g = 0; g < frame.gates.size(); g++) {
    if (!in_cone[g] && !faulty_gate(static_cast<int>(g))) continue;
    const FrameGate& gate = frame.gates[g];
    std::vector<Rails> inputs;
    for (int node : gate.in) inputs.push_back(bad_of(node));
    if (static_cast<int>(g) == fault.gate) inputs[fault.input] = stuck;
    if (static_cast<int>(g) == fault.other_gate) inputs[fault.other_input] = stuck;
    Rails out = encode(context, gate.program, inputs);
    bad.emplace(gate.out, out);
    if (frame.observed[gate.out]) differences.push_back(differ(good_of(gate.out), out));
  }
  if (differences.empty()) return kNone;

  z3::solver solver(context);
  if (!frame.pulse.empty()) {
    z3::expr_vector pulses(context);
    for (int node : frame.pulse) pulses.push_back(good_of(node).first);
    solver.add(z3::mk_or(pulses));
    for (unsigned a = 0; a < pulses.size(); a++)
      for (unsigned b = a + 1; b < pulses.size(); b++) solver.add(!(pulses[a] && pulses[b]));
  }
  z3::params params(context);
  // The resource limit decides, so that a run gives the same classes on any machine, and the
  // time limit only guards against a solver that stops counting.
  params.set("rlimit", effort);
  params.set("timeout", static_cast<unsigned>(seconds * 1000));
  solver.set(params);
  solver.add(z3::mk_or(differences));
  z3::check_result result = solver.check();
  if (result == z3::unsat) return kNone;
  if (result != z3::sat) return kUndecided;
  z3::model model = solver.get_model();
  assigned.clear();
  bits.clear();
  for (auto& [node, e] : variables) {
    if (frame.source[node] != kFree && frame.source[node] != kPulse) continue;
    assigned.push_back(node);
    bits.push_back(model.eval(e, true).is_true());
  }
  return kFound;
}

}  // namespace

TopUp top_up(const Frame& frame, std::vector<Fault>& faults, const std::vector<int>& targets, double seconds,
             double fault_seconds, unsigned effort, Random& random) {
  TopUp result;
  auto start = std::chrono::steady_clock::now();
  Simulator check(frame), block(frame);
  std::vector<Value> pending_sources;
  int pending = 0;
  std::vector<int> remaining = targets;

  // Simulates the block of confirmed patterns against every fault still open
  auto flush = [&]() {
    if (!pending) return;
    block.load(pending_sources);
    uint64_t kept = 0;
    uint64_t valid = pending == 64 ? ~0ull : (1ull << pending) - 1;
    for (int k : remaining) {
      if (faults[k].detected || faults[k].cls != kTestable) continue;
      uint64_t found = block.detect(faults[k]) & valid;
      if (found) {
        faults[k].detected = true;
        faults[k].aborted = false;
        kept |= found & (~found + 1);
      }
    }
    result.kept += __builtin_popcountll(kept);
    pending = 0;
  };

  std::vector<int> assigned;
  std::vector<char> bits;
  for (int k : remaining) {
    Fault& fault = faults[k];
    if (fault.detected) continue;
    double used = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    if (used > seconds) {
      result.untried++;
      continue;
    }
    result.tried++;
    // Unknown SRAM outputs are free variables first, which proves redundancy, and
    // unknown only when a pattern found that way fails on them.
    double limit = std::min(fault_seconds, seconds - used);
    Outcome outcome = solve(frame, fault, false, limit, effort, assigned, bits);
    if (outcome == kNone) {
      fault.cls = kRedundant;
      result.redundant++;
      continue;
    }
    std::vector<Value> sources = random_sources(frame, random);
    if (pending == 0) pending_sources = sources;
    bool confirmed = false;
    if (outcome == kFound) {
      for (size_t a = 0; a < assigned.size(); a++) sources[assigned[a]] = bits[a] ? kOne : kZero;
      check.load(sources);
      confirmed = check.detect(fault) & 1;
      if (!confirmed && frame.unknown_sources) {
        outcome = solve(frame, fault, true, limit, effort, assigned, bits);
        if (outcome == kNone) {
          fault.cls = kSramData;
          result.sram_data++;
          continue;
        }
        if (outcome == kFound) {
          for (size_t a = 0; a < assigned.size(); a++) sources[assigned[a]] = bits[a] ? kOne : kZero;
          check.load(sources);
          confirmed = check.detect(fault) & 1;
        }
      }
    }
    if (!confirmed) {
      fault.aborted = true;
      result.aborted++;
      continue;
    }
    fault.detected = true;
    result.detected++;
    uint64_t bit = 1ull << pending;
    for (int node = 0; node < frame.nodes; node++) {
      if (frame.source[node] != kFree && frame.source[node] != kPulse) continue;
      bool one = sources[node].one & 1;
      pending_sources[node].one = (pending_sources[node].one & ~bit) | (one ? bit : 0);
      pending_sources[node].zero = (pending_sources[node].zero & ~bit) | (one ? 0 : bit);
    }
    if (++pending == 64) flush();
  }
  flush();
  return result;
}

void dump_patterns(const Frame& frame, const std::vector<std::vector<Value>>& blocks,
                   const std::vector<uint64_t>& masks, int count, const std::string& path) {
  std::ofstream out(path);
  if (!out) throw Failure("cannot write " + path);
  Simulator simulator(frame);
  const Design& design = *frame.design;
  int written = 0;
  auto text = [](const Value& v, int b) { return v.one >> b & 1 ? '1' : v.zero >> b & 1 ? '0' : 'x'; };
  for (size_t k = 0; k < blocks.size() && written < count; k++) {
    simulator.load(blocks[k]);
    for (int b = 0; b < 64 && written < count; b++) {
      if (!(masks[k] >> b & 1)) continue;
      out << "pattern " << written++ << "\n";
      for (const Port& port : design.ports)
        if (!port.output) out << "input " << port.name << " " << text(simulator.good[port.net], b) << "\n";
      for (size_t k = 0; k < frame.pulse.size(); k++)
        out << "pulse " << frame.group_names[k] << " " << text(simulator.good[frame.pulse[k]], b) << "\n";
      for (size_t l = 0; l < design.leaves.size(); l++) {
        int state = frame.flop_state[l];
        if (state < 0) continue;
        const Leaf& leaf = design.leaves[l];
        out << "load " << leaf.name << " " << frame.library->cells[leaf.cell].name << " " << text(simulator.good[state], b) << "\n";
        out << "capture " << leaf.name << " " << text(simulator.good[frame.gates[frame.leaf_gate[l]].out], b) << "\n";
      }
      for (const Leaf& leaf : design.leaves)
        for (const BoxPin& pin : leaf.box_pins)
          if (!leaf.box_module.empty() && pin.output && pin.net >= 0)
            out << "drive " << leaf.name << " " << pin.name << " " << text(simulator.good[pin.net], b) << "\n";
      for (const Port& port : design.ports)
        if (port.output && frame.observed[port.net]) out << "output " << port.name << " " << text(simulator.good[port.net], b) << "\n";
    }
  }
  if (written < count) throw Failure("only " + std::to_string(written) + " kept patterns to dump");
}
