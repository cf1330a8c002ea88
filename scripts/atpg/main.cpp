// Stuck-at fault coverage of the capture cycle of a full-scan level

#include <chrono>
#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>

#include "frame.h"
#include "topup.h"

namespace {

const char* kUsage =
    "usage: rxb_atpg --cells TABLE --top MODULE --netlist FILE [--netlist FILE] [--black-box MODULE]\n"
    "  [--clock PORT] [--held-clock PORT] [--tie PORT=V] [--reset PORT=V] [--scan-enable PORT=V]\n"
    "  [--scan-port NAME] [--patterns N] [--idle-blocks N] [--seed N] [--sat-seconds S]\n"
    "  [--fault-seconds S] [--fault-effort N] [--dump-patterns N FILE] --report FILE [--faults FILE]\n";

std::pair<std::string, int> setting(const std::string& text) {
  size_t equal = text.find('=');
  if (equal == std::string::npos || (text.substr(equal + 1) != "0" && text.substr(equal + 1) != "1"))
    throw Failure("expected PORT=0 or PORT=1, not " + text);
  return {text.substr(0, equal), text[equal + 1] - '0'};
}

// Rounded down, so that 100.00% means that nothing is missing
std::string percent(long long part, long long whole) {
  char text[32];
  long long hundredths = whole ? part * 10000 / whole : 0;
  std::snprintf(text, sizeof text, "%lld.%02lld%%", hundredths / 100, hundredths % 100);
  return text;
}

std::string row(const std::string& label, long long full, long long collapsed) {
  char text[160];
  std::snprintf(text, sizeof text, "%-48s %10lld %10lld", label.c_str(), full, collapsed);
  return text;
}

}  // namespace

int main(int argc, char** argv) {
  auto started = std::chrono::steady_clock::now();
  std::string cells_path, top, report_path, faults_path, dump_path;
  std::vector<std::string> netlists, black_boxes;
  Settings settings;
  long long max_patterns = 32768;
  int idle_blocks = 16;
  int dump_count = 0;
  uint64_t seed = 1;
  double sat_seconds = 600, fault_seconds = 60;
  unsigned effort = 20000000;

  try {
    for (int i = 1; i < argc; i++) {
      std::string option = argv[i];
      auto value = [&]() -> std::string {
        if (i + 1 >= argc) throw Failure("option " + option + " needs a value");
        return argv[++i];
      };
      if (option == "--cells") cells_path = value();
      else if (option == "--top") top = value();
      else if (option == "--netlist") netlists.push_back(value());
      else if (option == "--black-box") black_boxes.push_back(value());
      else if (option == "--clock") {
        // PORT[,PORT...] is one group of clocks that pulse together
        std::string group = value();
        int index = settings.clock_group.empty() ? 0 : settings.clock_group.back() + 1;
        for (size_t start = 0; start <= group.size();) {
          size_t comma = std::min(group.find(',', start), group.size());
          settings.clocks.push_back(group.substr(start, comma - start));
          settings.clock_group.push_back(index);
          start = comma + 1;
        }
      }
      else if (option == "--held-clock") settings.held_clocks.push_back(value());
      else if (option == "--tie") settings.tied.push_back(setting(value()));
      else if (option == "--reset") settings.resets.push_back(setting(value()));
      else if (option == "--scan-enable") settings.scan_enables.push_back(setting(value()));
      else if (option == "--scan-port") settings.scan_ports.push_back(value());
      else if (option == "--patterns") max_patterns = std::stoll(value());
      else if (option == "--idle-blocks") idle_blocks = std::stoi(value());
      else if (option == "--seed") seed = std::stoull(value());
      else if (option == "--sat-seconds") sat_seconds = std::stod(value());
      else if (option == "--fault-seconds") fault_seconds = std::stod(value());
      else if (option == "--fault-effort") effort = static_cast<unsigned>(std::stoul(value()));
      else if (option == "--report") report_path = value();
      else if (option == "--faults") faults_path = value();
      else if (option == "--dump-patterns") {
        dump_count = std::stoi(value());
        dump_path = value();
      } else throw Failure("unknown option " + option + "\n" + kUsage);
    }
    if (cells_path.empty() || top.empty() || netlists.empty() || report_path.empty()) throw Failure(kUsage);
    if (settings.clocks.empty()) throw Failure("no --clock given");

    // Netlist and frame
    Library library;
    library.read(cells_path);
    Design design = read_design(netlists, top, black_boxes, library);
    Frame frame = build_frame(design, library, settings);
    if (frame.clocked_flops == 0) throw Failure("no flop captures in " + top + ", so there is nothing to observe");
    std::vector<Fault> faults = list_faults(frame);
    classify(frame, faults);
    int collapsed = collapse(frame, faults);
    auto built = std::chrono::steady_clock::now();

    // Random patterns, 64 at a time, until a run of blocks finds nothing new
    Simulator simulator(frame);
    Random random{seed * 0x9E3779B97F4A7C15ull + 1};
    std::vector<int> targets;
    for (size_t k = 0; k < faults.size(); k++)
      if (faults[k].representative == static_cast<int>(k) && faults[k].cls == kTestable) targets.push_back(static_cast<int>(k));
    long long random_patterns = 0, random_kept = 0;
    int idle = 0;
    std::vector<std::vector<Value>> kept_blocks;
    std::vector<uint64_t> kept_masks;
    while (random_patterns < max_patterns && idle < idle_blocks && !targets.empty()) {
      std::vector<Value> sources = random_sources(frame, random);
      simulator.load(sources);
      uint64_t kept = 0;
      std::vector<int> remaining;
      for (int k : targets) {
        uint64_t found = simulator.detect(faults[k]);
        if (found) {
          faults[k].detected = true;
          kept |= found & (~found + 1);
        } else {
          remaining.push_back(k);
        }
      }
      targets.swap(remaining);
      random_patterns += 64;
      random_kept += __builtin_popcountll(kept);
      idle = kept ? 0 : idle + 1;
      if (kept) {
        kept_blocks.push_back(sources);
        kept_masks.push_back(kept);
      }
    }
    auto simulated = std::chrono::steady_clock::now();

    // Deterministic patterns for what random patterns left
    TopUp topup = top_up(frame, faults, targets, sat_seconds, fault_seconds, effort, random);
    auto finished = std::chrono::steady_clock::now();

    // Members of a collapsed group take the result of their representative
    for (Fault& fault : faults) {
      const Fault& head = faults[fault.representative];
      if (&head == &fault) continue;
      fault.detected = head.detected;
      fault.aborted = head.aborted;
      if (head.cls == kRedundant || head.cls == kSramData) fault.cls = head.cls;
    }

    // Counts of each class, full and collapsed
    long long full[kClasses] = {}, group[kClasses] = {};
    long long detected_full = 0, detected_group = 0, aborted_full = 0, aborted_group = 0;
    for (size_t k = 0; k < faults.size(); k++) {
      const Fault& fault = faults[k];
      bool head = fault.representative == static_cast<int>(k);
      full[fault.cls]++;
      if (head) group[fault.cls]++;
      if (fault.cls == kTestable && fault.detected) {
        detected_full++;
        detected_group += head;
      }
      if (fault.cls == kTestable && fault.aborted) {
        aborted_full++;
        aborted_group += head;
      }
    }
    long long total_full = static_cast<long long>(faults.size()), total_group = collapsed;
    long long untestable_full = 0, untestable_group = 0;
    for (int c = kClockTree; c < kClasses; c++) {
      untestable_full += full[c];
      untestable_group += group[c];
    }
    double build_seconds = std::chrono::duration<double>(built - started).count();
    double random_seconds = std::chrono::duration<double>(simulated - built).count();
    double topup_seconds = std::chrono::duration<double>(finished - simulated).count();

    std::ostringstream out;
    out << "Stuck-at faults of the capture cycle of " << top << "\n\n";
    for (const std::string& netlist : netlists) out << "netlist              " << netlist << "\n";
    for (const std::string& box : black_boxes) out << "black box            " << box << "\n";
    out << "cells                " << design.leaves.size() - frame.boxes - frame.macros - frame.physical
        << " standard cells, " << frame.physical << " physical, " << frame.macros << " SRAM macros, " << frame.boxes
        << " black-box instances\n";
    out << "flops                " << frame.flops << " (" << frame.clocked_flops << " capture, " << frame.gated_flops
        << " behind a clock gate, " << frame.held_flops << " held, " << frame.falling_edge_flops
        << " on a falling edge)\n";
    out << "clock gates          " << frame.clock_gates << ", lockup latches " << frame.lockup_latches
        << ", clock tree cells " << frame.clock_cells << "\n";
    out << "frame                " << frame.gates.size() << " gates in " << frame.levels - 1 << " levels, "
        << frame.observed_points << " observed points, " << frame.unknown_sources << " unknown SRAM outputs\n";
    out << "capture settings    ";
    for (auto& [name, value] : settings.tied) out << " " << name << "=" << value;
    for (auto& [name, value] : settings.resets) out << " " << name << "=" << value;
    for (auto& [name, value] : settings.scan_enables) out << " " << name << "=" << value;
    out << (frame.group_names.size() > 1 ? ", one group pulsed per pattern:" : ", pulsed");
    for (auto& name : frame.group_names) out << " " << name;
    if (!settings.held_clocks.empty()) {
      out << ", held low";
      for (auto& name : settings.held_clocks) out << " " << name;
    }
    out << "\n\n";
    out << row("fault class", 0, 0).substr(0, 48) << "       full  collapsed\n";
    out << row("all faults", total_full, total_group) << "\n";
    out << row("detected", detected_full, detected_group) << "\n";
    out << row("undetected", full[kTestable] - detected_full - aborted_full,
               group[kTestable] - detected_group - aborted_group) << "\n";
    out << row("aborted (undecided)", aborted_full, aborted_group) << "\n";
    out << row("untestable in capture", untestable_full, untestable_group) << "\n";
    const char* notes[kClasses] = {"", "clock tree, tested by the chain flush", "scan path, tested by the chain flush",
                                   "scan enable at 0, tested by the chain flush", "async reset held inactive",
                                   "tied or blocked by test settings", "reaches only an SRAM input",
                                   "unused output", "needs SRAM read data", "redundant (proven)"};
    for (int c = kClockTree; c < kClasses; c++) out << row("  " + std::string(notes[c]), full[c], group[c]) << "\n";
    out << "\n";
    // Coverage as ATPG tools usually count it: faults that the chain flush
    // shows are detected by implication, and only faults that no test can show
    // (tied, unused, redundant) leave the denominator. Async reset and SRAM
    // faults stay in it, because a reset pattern or a RAM-sequential pattern
    // could test them and this tool writes neither.
    long long flushed_full = full[kClockTree] + full[kScanPath] + full[kScanEnable];
    long long flushed_group = group[kClockTree] + group[kScanPath] + group[kScanEnable];
    long long excluded_full = full[kTied] + full[kUnused] + full[kRedundant];
    long long excluded_group = group[kTied] + group[kUnused] + group[kRedundant];
    out << "test coverage        " << percent(detected_full + flushed_full, total_full - excluded_full) << " ("
        << percent(detected_group + flushed_group, total_group - excluded_group)
        << " collapsed), detected in capture or by the chain flush, over all but tied, unused and redundant faults\n";
    out << "fault coverage       " << percent(detected_full + flushed_full, total_full) << " ("
        << percent(detected_group + flushed_group, total_group)
        << " collapsed), detected in capture or by the chain flush, over all faults\n";
    out << "capture coverage     " << percent(detected_full, total_full - untestable_full) << " ("
        << percent(detected_group, total_group - untestable_group)
        << " collapsed), detected in capture, over all but the untestable classes\n";
    out << "patterns             " << random_kept + topup.kept << " kept (" << random_kept << " of " << random_patterns
        << " random, " << topup.kept << " deterministic)\n";
    out << "deterministic        " << topup.tried << " faults tried (" << topup.untried << " left untried when the time ran out), "
        << topup.detected << " detected, "
        << topup.redundant << " proven redundant, " << topup.sram_data << " need SRAM read data, " << topup.aborted
        << " aborted at z3's limit of " << effort << " resource units a fault\n";
    char times[160];
    std::snprintf(times, sizeof times, "run time             %.1f s (read and classify %.1f s, random %.1f s, deterministic %.1f s)\n",
                  build_seconds + random_seconds + topup_seconds, build_seconds, random_seconds, topup_seconds);
    out << times;
    out << "\nThe capture cycle is one frame of the level alone. Its ports are primary inputs and outputs, and a\n"
           "black-box instance's outputs are primary inputs and its inputs primary outputs. Scan ports and the\n"
           "black boxes' scan pins are left to the chain flush. SRAM outputs are unknown and SRAM inputs are not\n"
           "observed. Each pattern pulses one clock group once, and a flop behind a clock gate captures only\n"
           "when the gate's enable is 1. Lockup latches are open, as their clock is low before the edge. A\n"
           "stuck select of a clock mux counts as clock tree, although capture would also see the select\n"
           "stuck at the scan clock. Every coverage counts undetected and aborted faults as testable.\n";

    std::ofstream report(report_path);
    if (!report) throw Failure("cannot write " + report_path);
    report << out.str();
    std::cout << out.str();

    if (!faults_path.empty()) {
      std::ofstream list(faults_path);
      for (size_t k = 0; k < faults.size(); k++) {
        const Fault& fault = faults[k];
        const char* state = fault.cls != kTestable ? class_name(fault.cls)
                            : fault.detected       ? "detected"
                            : fault.aborted        ? "aborted"
                                                   : "undetected";
        list << state << (fault.representative == static_cast<int>(k) ? "  " : " =") << " " << fault_name(frame, fault) << "\n";
      }
    }
    if (dump_count) dump_patterns(frame, kept_blocks, kept_masks, dump_count, dump_path);
  } catch (const std::exception& error) {
    std::cerr << "ATPG FAIL: " << error.what() << "\n";
    return 1;
  }
  return 0;
}
