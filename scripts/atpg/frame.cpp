// Capture frame, fault list, fault classes, collapsing and fault simulation

#include <algorithm>
#include <functional>
#include <numeric>

#include "frame.h"

const char* class_name(int cls) {
  static const char* names[] = {"testable",       "clock tree",      "scan path",        "scan enable",
                                "async reset",    "tied",            "SRAM input only",  "unused output",
                                "SRAM data",      "redundant"};
  return names[cls];
}

namespace {

bool in_list(const std::vector<std::string>& list, const std::string& name) {
  return std::find(list.begin(), list.end(), name) != list.end();
}

std::string base_name(const std::string& name) { return name.substr(0, name.find('[')); }

// Truth table of a program over up to six inputs, bit k for input pattern k
uint64_t truth_table(const Program& program, int inputs, const std::vector<Value>& fixed) {
  static const uint64_t words[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                    0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
  std::vector<Value> values(inputs);
  for (int i = 0; i < inputs; i++) values[i] = i < static_cast<int>(fixed.size()) && fixed[i] != kUnknown
                                                   ? fixed[i] : Value{words[i], ~words[i]};
  return evaluate(program, values.data()).one;
}

}  // namespace

Frame build_frame(const Design& design, const Library& library, const Settings& settings) {
  Frame frame;
  frame.design = &design;
  frame.library = &library;
  int nets = static_cast<int>(design.net_names.size());
  frame.names = design.net_names;
  frame.leaf_gate.assign(design.leaves.size(), -1);
  frame.flop_state.assign(design.leaves.size(), -1);
  frame.held_gate.assign(design.leaves.size(), -1);
  frame.clock_leaf.assign(design.leaves.size(), 0);

  auto add_node = [&](const std::string& name) {
    frame.names.push_back(name);
    return static_cast<int>(frame.names.size()) - 1;
  };

  // Drivers and sinks of every net
  std::vector<int> drivers(nets, 0);
  std::vector<std::vector<std::pair<int, int>>> sinks(nets);
  std::vector<char> port_driven(nets, 0), po(nets, 0), box_sink(nets, 0), macro_sink(nets, 0);
  std::vector<char> scan_sink(nets, 0);
  drivers[design.const0] = drivers[design.const1] = 1;
  for (const Port& port : design.ports) {
    if (port.output) {
      po[port.net] = in_list(settings.scan_ports, port.base) ? 2 : 1;
    } else {
      drivers[port.net]++;
      port_driven[port.net] = 1;
    }
  }
  for (size_t l = 0; l < design.leaves.size(); l++) {
    const Leaf& leaf = design.leaves[l];
    if (leaf.cell < 0 || library.cells[leaf.cell].kind == Kind::Macro) {
      bool macro = leaf.cell >= 0;
      (macro ? frame.macros : frame.boxes)++;
      for (const BoxPin& pin : leaf.box_pins) {
        if (pin.net < 0) continue;
        if (pin.output) drivers[pin.net]++;
        else if (macro) macro_sink[pin.net] = 1;
        else if (in_list(settings.scan_ports, base_name(pin.name))) scan_sink[pin.net] = 1;
        else box_sink[pin.net] = 1;
      }
      continue;
    }
    const Cell& cell = library.cells[leaf.cell];
    if (cell.kind == Kind::Physical) {
      frame.physical++;
      continue;
    }
    if (cell.kind == Kind::Tristate) throw Failure(leaf.name + ": three-state cell " + cell.name + " is not supported");
    for (size_t p = 0; p < cell.pins.size(); p++) {
      int net = leaf.nets[p];
      if (net < 0) {
        if (!cell.output[p]) throw Failure(leaf.name + ": input " + cell.pins[p] + " is not connected");
        continue;
      }
      if (cell.output[p]) drivers[net]++;
      else sinks[net].push_back({static_cast<int>(l), static_cast<int>(p)});
    }
  }
  for (int net = 0; net < nets; net++) {
    if (drivers[net] > 1) throw Failure("net " + design.net_names[net] + " has " + std::to_string(drivers[net]) + " drivers");
    bool loaded = !sinks[net].empty() || po[net] || box_sink[net] || macro_sink[net] || scan_sink[net];
    if (!drivers[net] && loaded) throw Failure("net " + design.net_names[net] + " has no driver");
  }

  // Clock network, forward from the clock ports through comb cells and gate clock pins
  frame.clock_net.assign(nets, 0);
  std::vector<int> work;
  for (const Port& port : design.ports) {
    if (!port.output && (in_list(settings.clocks, port.base) || in_list(settings.held_clocks, port.base))) {
      frame.clock_net[port.net] = 1;
      work.push_back(port.net);
    }
  }
  while (!work.empty()) {
    int net = work.back();
    work.pop_back();
    for (auto [l, p] : sinks[net]) {
      const Leaf& leaf = design.leaves[l];
      const Cell& cell = library.cells[leaf.cell];
      bool passes = cell.kind == Kind::Comb || (cell.kind == Kind::Gate && p == cell.clock);
      if (cell.kind == Kind::Gate && p != cell.clock)
        throw Failure(leaf.name + ": clock net " + design.net_names[net] + " reaches enable pin " + cell.pins[p]);
      if (cell.kind == Kind::Flop && p != cell.clock)
        throw Failure(leaf.name + ": clock net " + design.net_names[net] + " reaches data pin " + cell.pins[p]);
      if (cell.kind == Kind::Latch && cell.data.code.end() != std::find(cell.data.code.begin(), cell.data.code.end(), p))
        throw Failure(leaf.name + ": clock net " + design.net_names[net] + " reaches latch data pin " + cell.pins[p]);
      if (cell.kind == Kind::Comb || cell.kind == Kind::Gate) frame.clock_leaf[l] = 1;
      if (!passes) continue;
      for (size_t q = 0; q < cell.pins.size(); q++) {
        int out = leaf.nets[q];
        if (cell.output[q] && out >= 0 && !frame.clock_net[out]) {
          frame.clock_net[out] = 1;
          work.push_back(out);
        }
      }
    }
  }
  for (size_t l = 0; l < design.leaves.size(); l++) frame.clock_cells += frame.clock_leaf[l] && library.cells[design.leaves[l].cell].kind == Kind::Comb;

  // Frame gates: comb cells off the clock network, latches, gate enables and flop outputs
  frame.source.assign(nets, kDriven);
  auto pins_of = [&](const Leaf& leaf, const Cell& cell, FrameGate& gate, std::vector<int>& map) {
    map.assign(cell.pins.size(), -1);
    for (size_t p = 0; p < cell.pins.size(); p++) {
      if (cell.output[p] || static_cast<int>(p) == cell.clock) continue;
      map[p] = static_cast<int>(gate.in.size());
      gate.in.push_back(leaf.nets[p]);
      gate.pin.push_back(static_cast<int>(p));
    }
  };
  std::vector<int> gate_enable(design.leaves.size(), -1);
  for (size_t l = 0; l < design.leaves.size(); l++) {
    const Leaf& leaf = design.leaves[l];
    if (leaf.cell < 0) continue;
    const Cell& cell = library.cells[leaf.cell];
    std::vector<int> map;
    if (cell.kind == Kind::Comb && !frame.clock_leaf[l]) {
      int outputs = 0;
      for (size_t p = 0; p < cell.pins.size(); p++) {
        if (!cell.output[p]) continue;
        if (++outputs > 1) throw Failure(cell.name + ": cells with more than one output are not supported");
        FrameGate gate;
        gate.leaf = static_cast<int>(l);
        pins_of(leaf, cell, gate, map);
        gate.program = append_program({}, cell.function[p], map);
        gate.out = leaf.nets[p] >= 0 ? leaf.nets[p] : add_node(leaf.name + "/" + cell.pins[p]);
        frame.leaf_gate[l] = static_cast<int>(frame.gates.size());
        frame.gates.push_back(gate);
      }
    } else if (cell.kind == Kind::Tie) {
      for (size_t p = 0; p < cell.pins.size(); p++) {
        if (!cell.output[p] || leaf.nets[p] < 0) continue;
        FrameGate gate;
        gate.leaf = static_cast<int>(l);
        gate.program = cell.function[p];
        gate.out = leaf.nets[p];
        frame.leaf_gate[l] = static_cast<int>(frame.gates.size());
        frame.gates.push_back(gate);
      }
    } else if (cell.kind == Kind::Latch) {
      // A lockup latch is open while its clock is low, which it is until the capture edge.
      frame.lockup_latches++;
      FrameGate gate;
      gate.leaf = static_cast<int>(l);
      pins_of(leaf, cell, gate, map);
      gate.program = append_program({}, cell.data, map);
      if (!cell.clear.empty()) {
        gate.program = append_program(gate.program, cell.clear, map);
        gate.program.code.push_back(kNot);
        gate.program.code.push_back(kAnd);
      }
      int out = -1;
      for (size_t p = 0; p < cell.pins.size(); p++) {
        if (cell.output[p]) {
          if (cell.state[p] != 0 || out >= 0) throw Failure(cell.name + ": only a latch with one true output is supported");
          out = static_cast<int>(p);
        }
      }
      gate.out = leaf.nets[out] >= 0 ? leaf.nets[out] : add_node(leaf.name + "/" + cell.pins[out]);
      frame.leaf_gate[l] = static_cast<int>(frame.gates.size());
      frame.gates.push_back(gate);
    } else if (cell.kind == Kind::Gate) {
      frame.clock_gates++;
      FrameGate gate;
      gate.leaf = static_cast<int>(l);
      pins_of(leaf, cell, gate, map);
      gate.program = append_program({}, cell.enable, map);
      gate.out = add_node(leaf.name + "/enable");
      gate_enable[l] = gate.out;
      frame.leaf_gate[l] = static_cast<int>(frame.gates.size());
      frame.gates.push_back(gate);
    } else if (cell.kind == Kind::Flop) {
      frame.flops++;
      int state = add_node(leaf.name + "/state");
      frame.flop_state[l] = state;
      int output = state;
      if (!cell.clear.empty() || !cell.preset.empty()) {
        FrameGate held;
        held.leaf = static_cast<int>(l);
        map.assign(cell.pins.size(), -1);
        for (const Program* program : {&cell.clear, &cell.preset}) {
          for (int op : program->code) {
            if (op < 0 || map[op] >= 0) continue;
            map[op] = static_cast<int>(held.in.size());
            held.in.push_back(leaf.nets[op]);
            held.pin.push_back(op);
          }
        }
        int state_input = static_cast<int>(held.in.size());
        held.in.push_back(state);
        held.pin.push_back(-1);
        held.program.code = {state_input};
        if (!cell.preset.empty()) {
          held.program = append_program(held.program, cell.preset, map);
          held.program.code.push_back(kOr);
        }
        if (!cell.clear.empty()) {
          held.program = append_program(held.program, cell.clear, map);
          held.program.code.push_back(kNot);
          held.program.code.push_back(kAnd);
        }
        held.out = output = add_node(leaf.name + "/held");
        frame.held_gate[l] = static_cast<int>(frame.gates.size());
        frame.gates.push_back(held);
      }
      for (size_t p = 0; p < cell.pins.size(); p++) {
        if (!cell.output[p] || leaf.nets[p] < 0) continue;
        FrameGate gate;
        gate.leaf = -1;
        gate.in = {output};
        gate.pin = {-1};
        gate.program.code = {0};
        if (cell.state[p] == 1) gate.program.code.push_back(kNot);
        gate.out = leaf.nets[p];
        frame.gates.push_back(gate);
      }
    }
  }
  frame.nodes = static_cast<int>(frame.names.size());
  frame.source.resize(frame.nodes, kDriven);
  frame.origin.assign(frame.nodes, 0);

  // Sources of the frame
  std::vector<char> gate_driven(frame.nodes, 0);
  for (const FrameGate& gate : frame.gates) gate_driven[gate.out] = 1;
  frame.source[design.const0] = kFixed0;
  frame.source[design.const1] = kFixed1;
  frame.origin[design.const0] = frame.origin[design.const1] = kFromTie;
  for (int node = 2; node < frame.nodes; node++) {
    if (gate_driven[node]) continue;
    if (node < nets && frame.clock_net[node]) {
      // Every clock is low until the capture edge.
      frame.source[node] = kFixed0;
      frame.origin[node] = kFromTie;
    } else {
      frame.source[node] = kFree;
    }
  }
  auto fix_port = [&](const std::string& name, int value, int origin) {
    bool found = false;
    for (const Port& port : design.ports) {
      if (port.output || port.base != name) continue;
      frame.source[port.net] = value ? kFixed1 : kFixed0;
      frame.origin[port.net] = origin;
      found = true;
    }
    if (!found) throw Failure("no input port " + name + " to set");
  };
  for (auto& [name, value] : settings.tied) fix_port(name, value, kFromTie);
  for (auto& [name, value] : settings.resets) fix_port(name, value, kFromReset);
  for (auto& [name, value] : settings.scan_enables) fix_port(name, value, kFromScanEnable);
  for (const std::string& name : settings.clocks) fix_port(name, 0, kFromTie);
  for (const std::string& name : settings.held_clocks) fix_port(name, 0, kFromTie);
  for (const Leaf& leaf : design.leaves) {
    if (leaf.cell < 0 || library.cells[leaf.cell].kind != Kind::Macro) continue;
    for (const BoxPin& pin : leaf.box_pins) {
      if (pin.output && pin.net >= 0 && !frame.clock_net[pin.net]) {
        frame.source[pin.net] = kUnknownSource;
        frame.unknown_sources++;
      }
    }
  }
  for (const Port& port : design.ports) (port.output ? frame.primary_outputs : frame.primary_inputs)++;

  // Levels, with the capture gates still to come
  auto levelize = [&]() {
    frame.driver.assign(frame.nodes, -1);
    for (size_t g = 0; g < frame.gates.size(); g++) {
      if (frame.driver[frame.gates[g].out] >= 0) throw Failure("node " + frame.names[frame.gates[g].out] + " driven twice");
      frame.driver[frame.gates[g].out] = static_cast<int>(g);
    }
    std::vector<int> pending(frame.gates.size(), 0);
    std::vector<std::vector<int>> users(frame.nodes);
    std::vector<int> level(frame.nodes, 0);
    std::vector<int> ready;
    for (size_t g = 0; g < frame.gates.size(); g++) {
      for (int node : frame.gates[g].in) {
        if (frame.driver[node] >= 0) {
          pending[g]++;
          users[node].push_back(static_cast<int>(g));
        }
      }
      if (!pending[g]) ready.push_back(static_cast<int>(g));
    }
    std::vector<int> order;
    while (!ready.empty()) {
      int g = ready.back();
      ready.pop_back();
      order.push_back(g);
      FrameGate& gate = frame.gates[g];
      gate.level = 1;
      for (int node : gate.in) gate.level = std::max(gate.level, level[node] + 1);
      level[gate.out] = gate.level;
      for (int user : users[gate.out])
        if (--pending[user] == 0) ready.push_back(user);
    }
    if (order.size() != frame.gates.size()) {
      for (size_t g = 0; g < frame.gates.size(); g++)
        if (pending[g]) throw Failure("combinational loop through " + frame.names[frame.gates[g].out]);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return frame.gates[a].level < frame.gates[b].level; });
    std::vector<FrameGate> sorted;
    std::vector<int> position(frame.gates.size());
    for (size_t k = 0; k < order.size(); k++) {
      position[order[k]] = static_cast<int>(k);
      sorted.push_back(std::move(frame.gates[order[k]]));
    }
    frame.gates = std::move(sorted);
    for (int& g : frame.leaf_gate)
      if (g >= 0) g = position[g];
    for (int& g : frame.held_gate)
      if (g >= 0) g = position[g];
    frame.driver.assign(frame.nodes, -1);
    frame.levels = 0;
    for (size_t g = 0; g < frame.gates.size(); g++) {
      frame.driver[frame.gates[g].out] = static_cast<int>(g);
      frame.levels = std::max(frame.levels, frame.gates[g].level + 1);
    }
  };

  // Constants under the test settings, with the kind of port that sets each one
  auto propagate_constants = [&]() {
    std::vector<Value> values(frame.nodes, kUnknown);
    for (int node = 0; node < frame.nodes; node++) {
      if (frame.source[node] == kFixed0) values[node] = kZero;
      if (frame.source[node] == kFixed1) values[node] = kOne;
    }
    for (const FrameGate& gate : frame.gates) {
      values[gate.out] = evaluate_indirect(gate.program, values.data(), gate.in.data());
      int origin = 0;
      for (int node : gate.in)
        if (values[node].one & 1 || values[node].zero & 1) origin |= frame.origin[node];
      if ((values[gate.out].one | values[gate.out].zero) & 1) frame.origin[gate.out] = origin ? origin : kFromTie;
    }
    frame.constant.assign(frame.nodes, -1);
    for (int node = 0; node < frame.nodes; node++) {
      if (values[node].one & 1) frame.constant[node] = 1;
      else if (values[node].zero & 1) frame.constant[node] = 0;
    }
  };
  levelize();
  propagate_constants();

  // Clock path of every flop back to its port, through clock gates
  struct Path {
    std::string port;
    bool inverted = false;
    bool stopped = false;
    std::vector<int> enables;
  };
  std::function<Path(int)> trace = [&](int net) -> Path {
    Path path;
    for (const Port& port : design.ports) {
      if (!port.output && port.net == net) {
        path.port = port.base;
        if (!in_list(settings.clocks, port.base)) path.stopped = true;
        return path;
      }
    }
    for (size_t l = 0; l < design.leaves.size(); l++) {
      const Leaf& leaf = design.leaves[l];
      if (leaf.cell < 0 || !frame.clock_leaf[l]) continue;
      const Cell& cell = library.cells[leaf.cell];
      int out = -1;
      for (size_t p = 0; p < cell.pins.size(); p++)
        if (cell.output[p] && leaf.nets[p] == net) out = static_cast<int>(p);
      if (out < 0) continue;
      if (cell.kind == Kind::Gate) {
        path = trace(leaf.nets[cell.clock]);
        path.enables.push_back(gate_enable[l]);
        return path;
      }
      std::vector<int> clock_inputs;
      std::vector<Value> fixed;
      std::vector<int> map(cell.pins.size(), -1);
      int inputs = 0;
      for (size_t p = 0; p < cell.pins.size(); p++) {
        if (cell.output[p]) continue;
        map[p] = inputs++;
        int pin_net = leaf.nets[p];
        if (frame.clock_net[pin_net]) {
          clock_inputs.push_back(static_cast<int>(p));
          fixed.push_back(kUnknown);
        } else if (frame.constant[pin_net] >= 0) {
          fixed.push_back(frame.constant[pin_net] ? kOne : kZero);
        } else {
          throw Failure(leaf.name + ": clock path depends on data net " + design.net_names[pin_net]);
        }
      }
      if (inputs > 6) throw Failure(leaf.name + ": clock cell with more than six inputs");
      Program program = append_program({}, cell.function[out], map);
      uint64_t table = truth_table(program, inputs, fixed);
      uint64_t all = inputs == 6 ? ~0ull : (1ull << (1 << inputs)) - 1;
      table &= all;
      static const uint64_t words[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                        0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
      if (table == 0 || table == all) {
        path.stopped = true;
        path.port = "constant";
        return path;
      }
      for (int p : clock_inputs) {
        uint64_t word = words[map[p]] & all;
        if (table == word || table == (~word & all)) {
          path = trace(leaf.nets[p]);
          if (table != word) path.inverted = !path.inverted;
          return path;
        }
      }
      throw Failure(leaf.name + ": clock cell combines clocks in capture");
    }
    throw Failure("clock net " + design.net_names[net] + " has no driver on the clock network");
  };

  // With more than one clock group, each pattern pulses exactly one of them.
  int groups = 0;
  for (int group : settings.clock_group) groups = std::max(groups, group + 1);
  frame.group_names.assign(groups, "");
  for (size_t k = 0; k < settings.clocks.size(); k++) {
    std::string& name = frame.group_names[settings.clock_group[k]];
    name += (name.empty() ? "" : ",") + settings.clocks[k];
  }
  for (int group = 0; group < groups && groups > 1; group++) {
    frame.pulse.push_back(add_node("pulse " + frame.group_names[group]));
    frame.source.push_back(kPulse);
    frame.origin.push_back(0);
  }

  // Capture gate of every flop: cleared, set, captured or held
  std::unordered_map<int, Path> traced;
  for (size_t l = 0; l < design.leaves.size(); l++) {
    const Leaf& leaf = design.leaves[l];
    if (leaf.cell < 0) continue;
    const Cell& cell = library.cells[leaf.cell];
    if (cell.kind == Kind::Latch) {
      bool clocked = false;
      for (int op : cell.enable.code)
        if (op >= 0 && frame.clock_net[leaf.nets[op]]) clocked = true;
      if (!clocked) throw Failure(leaf.name + ": latch whose enable is not a clock is not supported");
      continue;
    }
    if (cell.kind != Kind::Flop) continue;
    int clock_net = leaf.nets[cell.clock];
    if (clock_net < 0 || !frame.clock_net[clock_net])
      throw Failure(leaf.name + ": clock pin is not on the clock network");
    auto found = traced.find(clock_net);
    if (found == traced.end()) found = traced.emplace(clock_net, trace(clock_net)).first;
    const Path& path = found->second;
    if (path.inverted != cell.clock_inverted) frame.falling_edge_flops++;
    int enable;
    std::vector<int> enables = path.enables;
    if (!path.stopped && groups > 1) {
      size_t k = std::find(settings.clocks.begin(), settings.clocks.end(), path.port) - settings.clocks.begin();
      enables.push_back(frame.pulse[settings.clock_group[k]]);
    }
    if (path.stopped) {
      frame.held_flops++;
      enable = design.const0;
    } else if (enables.empty()) {
      frame.clocked_flops++;
      enable = design.const1;
    } else {
      frame.clocked_flops++;
      frame.gated_flops += !path.enables.empty();
      enable = enables[0];
      if (enables.size() > 1) {
        FrameGate both;
        both.in = enables;
        both.pin.assign(enables.size(), -1);
        for (size_t k = 0; k < enables.size(); k++) {
          both.program.code.push_back(static_cast<int>(k));
          if (k) both.program.code.push_back(kAnd);
        }
        both.out = add_node(leaf.name + "/enables");
        frame.gates.push_back(both);
        enable = both.out;
      }
    }

    FrameGate gate;
    gate.leaf = static_cast<int>(l);
    std::vector<int> map;
    pins_of(leaf, cell, gate, map);
    int enable_input = static_cast<int>(gate.in.size());
    gate.in.push_back(enable);
    gate.pin.push_back(-1);
    int state_input = static_cast<int>(gate.in.size());
    gate.in.push_back(frame.held_gate[l] >= 0 ? frame.gates[frame.held_gate[l]].out : frame.flop_state[l]);
    gate.pin.push_back(-1);
    // captured = en & next | ~en & state | next & state, the last term keeps an unknown enable harmless
    Program& program = gate.program;
    program = append_program({}, cell.next, map);
    program.code.push_back(enable_input);
    program.code.push_back(kAnd);
    program.code.push_back(enable_input);
    program.code.push_back(kNot);
    program.code.push_back(state_input);
    program.code.push_back(kAnd);
    program.code.push_back(kOr);
    program = append_program(program, cell.next, map);
    program.code.push_back(state_input);
    program.code.push_back(kAnd);
    program.code.push_back(kOr);
    if (!cell.preset.empty()) {
      program = append_program(program, cell.preset, map);
      program.code.push_back(kOr);
    }
    if (!cell.clear.empty()) {
      program = append_program(program, cell.clear, map);
      program.code.push_back(kNot);
      program.code.push_back(kAnd);
    }
    gate.out = add_node(leaf.name + "/capture");
    frame.leaf_gate[l] = static_cast<int>(frame.gates.size());
    frame.gates.push_back(gate);
  }
  frame.nodes = static_cast<int>(frame.names.size());
  frame.source.resize(frame.nodes, kDriven);
  frame.origin.resize(frame.nodes, 0);
  levelize();
  propagate_constants();

  // Observation points: flop captures, primary outputs and black-box inputs
  frame.observed.assign(frame.nodes, 0);
  for (size_t l = 0; l < design.leaves.size(); l++)
    if (frame.flop_state[l] >= 0) frame.observed[frame.gates[frame.leaf_gate[l]].out] = 1;
  for (int net = 0; net < nets; net++)
    if ((po[net] == 1 || box_sink[net]) && !frame.clock_net[net]) frame.observed[net] = 1;
  frame.observed_points = static_cast<int>(std::count(frame.observed.begin(), frame.observed.end(), 1));

  frame.fanout.assign(frame.nodes, {});
  for (size_t g = 0; g < frame.gates.size(); g++)
    for (size_t i = 0; i < frame.gates[g].in.size(); i++)
      frame.fanout[frame.gates[g].in[i]].push_back({static_cast<int>(g), static_cast<int>(i)});
  frame.source.resize(frame.nodes, kDriven);
  for (const FrameGate& gate : frame.gates) frame.source[gate.out] = kDriven;
  return frame;
}

std::vector<Fault> list_faults(const Frame& frame) {
  const Design& design = *frame.design;
  const Library& library = *frame.library;
  std::vector<Fault> faults;
  for (size_t l = 0; l < design.leaves.size(); l++) {
    const Leaf& leaf = design.leaves[l];
    if (leaf.cell < 0) continue;
    const Cell& cell = library.cells[leaf.cell];
    if (cell.kind == Kind::Macro || cell.kind == Kind::Physical) continue;
    int gate = frame.leaf_gate[l];
    for (size_t p = 0; p < cell.pins.size(); p++) {
      for (int value = 0; value < 2; value++) {
        Fault fault;
        fault.leaf = static_cast<int>(l);
        fault.pin = static_cast<int>(p);
        fault.value = value;
        int net = leaf.nets[p];
        if (frame.clock_leaf[l] && (cell.kind == Kind::Comb || static_cast<int>(p) == cell.clock || cell.output[p])) {
          fault.cls = kClockTree;
        } else if (static_cast<int>(p) == cell.clock || (net >= 0 && frame.clock_net[net])) {
          fault.cls = kClockTree;
        } else if (cell.output[p]) {
          if (net < 0) fault.cls = kUnused;
          else fault.node = net;
        } else {
          const FrameGate& frame_gate = frame.gates.at(gate);
          auto found = std::find(frame_gate.pin.begin(), frame_gate.pin.end(), static_cast<int>(p));
          if (found == frame_gate.pin.end()) throw Failure(leaf.name + ": pin " + cell.pins[p] + " is not in the frame");
          fault.gate = gate;
          fault.input = static_cast<int>(found - frame_gate.pin.begin());
          if (frame.held_gate[l] >= 0) {
            const FrameGate& held = frame.gates[frame.held_gate[l]];
            const Program& program = held.program;
            int input = static_cast<int>(std::find(held.pin.begin(), held.pin.end(), static_cast<int>(p)) - held.pin.begin());
            if (std::find(program.code.begin(), program.code.end(), input) != program.code.end()) {
              fault.other_gate = frame.held_gate[l];
              fault.other_input = input;
            }
          }
        }
        faults.push_back(fault);
      }
    }
  }
  return faults;
}

std::string fault_name(const Frame& frame, const Fault& fault) {
  const Leaf& leaf = frame.design->leaves[fault.leaf];
  const Cell& cell = frame.library->cells[leaf.cell];
  return leaf.name + "/" + cell.pins[fault.pin] + " stuck-at-" + std::to_string(fault.value) + " (" + cell.name + ")";
}

void classify(const Frame& frame, std::vector<Fault>& faults) {
  const Design& design = *frame.design;
  const Library& library = *frame.library;
  int nets = static_cast<int>(design.net_names.size());

  // Sinks outside the frame gates
  std::vector<char> macro_sink(frame.nodes, 0), scan_sink(frame.nodes, 0), other_sink(frame.nodes, 0);
  for (const Leaf& leaf : design.leaves) {
    bool macro = leaf.cell >= 0 && library.cells[leaf.cell].kind == Kind::Macro;
    if (leaf.cell >= 0 && !macro) {
      const Cell& cell = library.cells[leaf.cell];
      bool clock_cell = frame.clock_leaf[&leaf - design.leaves.data()] && cell.kind == Kind::Comb;
      for (size_t p = 0; p < cell.pins.size(); p++)
        if (!cell.output[p] && leaf.nets[p] >= 0 && (static_cast<int>(p) == cell.clock || clock_cell))
          other_sink[leaf.nets[p]] = 1;
      continue;
    }
    for (const BoxPin& pin : leaf.box_pins) {
      if (pin.output || pin.net < 0) continue;
      if (macro) macro_sink[pin.net] = 1;
      else if (!frame.observed[pin.net]) scan_sink[pin.net] = 1;
    }
  }
  for (const Port& port : design.ports)
    if (port.output && !frame.observed[port.net]) scan_sink[port.net] = 1;

  // Pins that capture cannot see through, because the other inputs are constant
  std::vector<std::vector<char>> blocked(frame.gates.size());
  for (size_t g = 0; g < frame.gates.size(); g++) {
    const FrameGate& gate = frame.gates[g];
    int inputs = static_cast<int>(gate.in.size());
    blocked[g].assign(inputs, 0);
    std::vector<int> free;
    for (int i = 0; i < inputs; i++)
      if (frame.constant[gate.in[i]] < 0) free.push_back(i);
    if (free.size() > 7) continue;
    static const uint64_t words[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                      0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    for (int i = 0; i < inputs; i++) {
      bool depends = false;
      std::vector<int> others;
      for (int j : free)
        if (j != i) others.push_back(j);
      int rounds = others.size() > 6 ? 1 << (others.size() - 6) : 1;
      for (int round = 0; round < rounds && !depends; round++) {
        std::vector<Value> values(inputs);
        for (int j = 0; j < inputs; j++) values[j] = frame.constant[gate.in[j]] == 1 ? kOne : kZero;
        for (size_t k = 0; k < others.size(); k++) {
          uint64_t word = k < 6 ? words[k] : ((round >> (k - 6)) & 1 ? ~0ull : 0);
          values[others[k]] = {word, ~word};
        }
        values[i] = kZero;
        Value low = evaluate(gate.program, values.data());
        values[i] = kOne;
        Value high = evaluate(gate.program, values.data());
        uint64_t mask = others.size() >= 6 ? ~0ull : (1ull << (1 << others.size())) - 1;
        if ((low.one ^ high.one) & mask) depends = true;
      }
      blocked[g][i] = !depends;
    }
  }

  // Observable, reaching an SRAM, and scan-only nodes, from the outputs back
  std::vector<char> observable(frame.nodes, 0), to_sram(frame.nodes, 0), scan_only(frame.nodes, 0);
  std::vector<int> loads(frame.nodes, 0), scan_loads(frame.nodes, 0);
  for (int node = 0; node < frame.nodes; node++) {
    observable[node] = frame.observed[node];
    to_sram[node] = macro_sink[node];
  }
  std::vector<char> scan_pin_of_gate;
  for (int g = static_cast<int>(frame.gates.size()) - 1; g >= 0; g--) {
    const FrameGate& gate = frame.gates[g];
    const Cell* cell = gate.leaf >= 0 ? &library.cells[design.leaves[gate.leaf].cell] : nullptr;
    bool out_scan_only = scan_only[gate.out] || (!frame.observed[gate.out] && scan_sink[gate.out] && !loads[gate.out]);
    if (!frame.observed[gate.out] && loads[gate.out] && loads[gate.out] == scan_loads[gate.out] && !macro_sink[gate.out])
      out_scan_only = true;
    scan_only[gate.out] = out_scan_only;
    for (size_t i = 0; i < gate.in.size(); i++) {
      int node = gate.in[i];
      if (!blocked[g][i] && observable[gate.out]) observable[node] = 1;
      if (to_sram[gate.out]) to_sram[node] = 1;
      loads[node]++;
      bool scan_pin = false;
      if (cell && gate.pin[i] >= 0) {
        scan_pin = cell->role[gate.pin[i]] == "scan_in" || cell->kind == Kind::Latch;
      }
      if (scan_pin || (cell && cell->kind == Kind::Comb && scan_only[gate.out])) scan_loads[node]++;
    }
  }
  for (int node = 0; node < frame.nodes; node++) {
    if (frame.driver[node] >= 0) continue;
    bool only = !frame.observed[node] && !macro_sink[node] &&
                ((loads[node] && loads[node] == scan_loads[node]) || (!loads[node] && scan_sink[node]));
    scan_only[node] = only;
  }

  for (Fault& fault : faults) {
    if (fault.cls != kTestable) continue;
    const Leaf& leaf = design.leaves[fault.leaf];
    const Cell& cell = library.cells[leaf.cell];
    int net = leaf.nets[fault.pin];
    int site = fault.node >= 0 ? fault.node : frame.gates[fault.gate].in[fault.input];
    bool no_load = fault.node >= 0 && !loads[net] && !frame.observed[net] && !macro_sink[net] && !scan_sink[net] &&
                   !other_sink[net];
    if (no_load) {
      fault.cls = kUnused;
    } else if (cell.role[fault.pin] == "scan_in" || cell.kind == Kind::Latch || scan_only[site] ||
               (cell.kind == Kind::Comb && fault.gate >= 0 && scan_only[frame.gates[fault.gate].out])) {
      fault.cls = kScanPath;
    } else if (frame.constant[site] == fault.value) {
      int origin = frame.origin[site];
      fault.cls = origin & kFromReset ? kAsyncReset : origin & kFromScanEnable ? kScanEnable : kTied;
    } else {
      bool seen = fault.node >= 0 ? observable[fault.node]
                                  : !blocked[fault.gate][fault.input] && observable[frame.gates[fault.gate].out];
      if (fault.other_gate >= 0)
        seen |= !blocked[fault.other_gate][fault.other_input] && observable[frame.gates[fault.other_gate].out];
      bool sram = fault.node >= 0 ? to_sram[fault.node] : to_sram[frame.gates[fault.gate].out];
      int load = fault.node >= 0 ? fault.node : frame.gates[fault.gate].out;
      if (!seen) fault.cls = sram ? kSramOnly : other_sink[load] ? kClockTree : kTied;
    }
    (void)nets;
  }
}

// Equivalent faults of one class share a representative: a controlling input
// with the output it forces, and the two ends of a net with a single load.
int collapse(const Frame& frame, std::vector<Fault>& faults) {
  std::vector<int> parent(faults.size());
  std::iota(parent.begin(), parent.end(), 0);
  std::function<int(int)> find = [&](int a) {
    while (parent[a] != a) a = parent[a] = parent[parent[a]];
    return a;
  };
  auto join = [&](int a, int b) {
    if (faults[a].cls != faults[b].cls) return;
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  };

  // Faults by stem node and by gate input
  std::unordered_map<long long, int> by_stem, by_input;
  for (size_t k = 0; k < faults.size(); k++) {
    const Fault& fault = faults[k];
    if (fault.node >= 0) by_stem[static_cast<long long>(fault.node) * 2 + fault.value] = static_cast<int>(k);
    if (fault.gate >= 0)
      by_input[(static_cast<long long>(fault.gate) * 64 + fault.input) * 2 + fault.value] = static_cast<int>(k);
  }
  const Library& library = *frame.library;
  const Design& design = *frame.design;
  for (size_t g = 0; g < frame.gates.size(); g++) {
    const FrameGate& gate = frame.gates[g];
    if (gate.leaf < 0 || library.cells[design.leaves[gate.leaf].cell].kind != Kind::Comb) continue;
    int inputs = static_cast<int>(gate.in.size());
    if (inputs > 6) continue;
    uint64_t table = truth_table(gate.program, inputs, {});
    uint64_t all = inputs == 6 ? ~0ull : (1ull << (1 << inputs)) - 1;
    static const uint64_t words[6] = {0xAAAAAAAAAAAAAAAAull, 0xCCCCCCCCCCCCCCCCull, 0xF0F0F0F0F0F0F0F0ull,
                                      0xFF00FF00FF00FF00ull, 0xFFFF0000FFFF0000ull, 0xFFFFFFFF00000000ull};
    for (int i = 0; i < inputs; i++) {
      for (int v = 0; v < 2; v++) {
        uint64_t half = (v ? words[i] : ~words[i]) & all;
        uint64_t on = table & half;
        int forced = on == 0 ? 0 : on == half ? 1 : -1;
        if (forced < 0) continue;
        auto a = by_input.find((static_cast<long long>(g) * 64 + i) * 2 + v);
        auto b = by_stem.find(static_cast<long long>(gate.out) * 2 + forced);
        if (a != by_input.end() && b != by_stem.end()) join(a->second, b->second);
      }
    }
  }
  for (int node = 0; node < frame.nodes; node++) {
    if (frame.fanout[node].size() != 1 || frame.observed[node]) continue;
    if (node < static_cast<int>(frame.clock_net.size()) && frame.clock_net[node]) continue;
    auto [g, i] = frame.fanout[node][0];
    for (int v = 0; v < 2; v++) {
      auto a = by_stem.find(static_cast<long long>(node) * 2 + v);
      auto b = by_input.find((static_cast<long long>(g) * 64 + i) * 2 + v);
      if (a != by_stem.end() && b != by_input.end()) join(a->second, b->second);
    }
  }
  int groups = 0;
  for (size_t k = 0; k < faults.size(); k++) {
    faults[k].representative = find(static_cast<int>(k));
    if (faults[k].representative == static_cast<int>(k)) groups++;
  }
  return groups;
}

Simulator::Simulator(const Frame& frame)
    : frame(frame), good(frame.nodes), faulty(frame.nodes), stamp(frame.nodes, 0),
      scheduled(frame.gates.size(), 0), buckets(frame.levels + 1) {}

void Simulator::load(const std::vector<Value>& sources) {
  good = sources;
  for (const FrameGate& gate : frame.gates) good[gate.out] = evaluate_indirect(gate.program, good.data(), gate.in.data());
}

uint64_t Simulator::detect(const Fault& fault) {
  epoch++;
  uint64_t found = 0;
  Value stuck = fault.value ? kOne : kZero;
  Value inputs[64];
  auto value = [&](int node) { return stamp[node] == epoch ? faulty[node] : good[node]; };
  auto differs = [&](int node, Value v) {
    const Value& g = good[node];
    return (g.one & v.zero) | (g.zero & v.one);
  };
  auto schedule = [&](int node) {
    for (auto [g, i] : frame.fanout[node]) {
      if (scheduled[g] == epoch) continue;
      scheduled[g] = epoch;
      buckets[frame.gates[g].level].push_back(g);
    }
  };
  auto set = [&](int node, Value v) {
    faulty[node] = v;
    stamp[node] = epoch;
    if (frame.observed[node]) found |= differs(node, v);
    schedule(node);
  };

  int level = 0;
  if (fault.node >= 0) {
    if (stuck == good[fault.node]) return 0;
    set(fault.node, stuck);
    if (frame.driver[fault.node] >= 0) level = frame.gates[frame.driver[fault.node]].level;
  } else {
    for (int g : {fault.gate, fault.other_gate}) {
      if (g < 0) continue;
      scheduled[g] = epoch;
      buckets[frame.gates[g].level].push_back(g);
    }
    level = frame.gates[fault.other_gate >= 0 ? std::min(fault.gate, fault.other_gate) : fault.gate].level;
  }
  for (; level < static_cast<int>(buckets.size()); level++) {
    std::vector<int>& bucket = buckets[level];
    for (size_t k = 0; k < bucket.size(); k++) {
      const FrameGate& gate = frame.gates[bucket[k]];
      for (size_t i = 0; i < gate.in.size(); i++) inputs[i] = value(gate.in[i]);
      if (fault.gate == bucket[k]) inputs[fault.input] = stuck;
      if (fault.other_gate == bucket[k]) inputs[fault.other_input] = stuck;
      Value out = evaluate(gate.program, inputs);
      if (out != value(gate.out)) set(gate.out, out);
    }
    bucket.clear();
  }
  return found;
}

std::vector<Value> random_sources(const Frame& frame, Random& random) {
  std::vector<Value> values(frame.nodes, kUnknown);
  for (int node = 0; node < frame.nodes; node++) {
    switch (frame.source[node]) {
      case kFree: {
        uint64_t word = random.next();
        values[node] = {word, ~word};
        break;
      }
      case kPulse: break;
      case kFixed0: values[node] = kZero; break;
      case kFixed1: values[node] = kOne; break;
      default: break;
    }
  }
  for (int bit = 0; bit < 64 && !frame.pulse.empty(); bit++) {
    size_t group = random.next() % frame.pulse.size();
    for (size_t k = 0; k < frame.pulse.size(); k++) {
      Value& v = values[frame.pulse[k]];
      (k == group ? v.one : v.zero) |= 1ull << bit;
    }
  }
  return values;
}
