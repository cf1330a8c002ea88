// Cell table and cell functions

#include <cctype>
#include <fstream>
#include <sstream>

#include "atpg.h"

namespace {

struct ExpressionReader {
  const std::string& text;
  const std::unordered_map<std::string, int>& pins;
  const std::string& where;
  size_t position = 0;
  Program program;

  void skip() {
    while (position < text.size() && std::isspace(static_cast<unsigned char>(text[position]))) position++;
  }

  char peek() {
    skip();
    return position < text.size() ? text[position] : '\0';
  }

  [[noreturn]] void fail(const std::string& message) {
    throw Failure(where + ": " + message + " in expression '" + text + "'");
  }

  void primary() {
    char c = peek();
    if (c == '~') {
      position++;
      primary();
      program.code.push_back(kNot);
    } else if (c == '(') {
      position++;
      disjunction();
      if (peek() != ')') fail("missing )");
      position++;
    } else if (text.compare(position, 4, "1'b0") == 0 || text.compare(position, 4, "1'b1") == 0) {
      program.code.push_back(text[position + 3] == '1' ? kConst1 : kConst0);
      position += 4;
    } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
      size_t start = position;
      while (position < text.size() && (std::isalnum(static_cast<unsigned char>(text[position])) || text[position] == '_'))
        position++;
      std::string name = text.substr(start, position - start);
      auto found = pins.find(name);
      if (found == pins.end()) fail("unknown pin " + name);
      program.code.push_back(found->second);
    } else {
      fail(std::string("unexpected '") + c + "'");
    }
  }

  void conjunction() {
    primary();
    while (peek() == '&') {
      position++;
      primary();
      program.code.push_back(kAnd);
    }
  }

  void exclusive() {
    conjunction();
    while (peek() == '^') {
      position++;
      conjunction();
      program.code.push_back(kXor);
    }
  }

  void disjunction() {
    exclusive();
    while (peek() == '|') {
      position++;
      exclusive();
      program.code.push_back(kOr);
    }
  }
};

inline Value apply_not(Value a) { return {a.zero, a.one}; }
inline Value apply_and(Value a, Value b) { return {a.one & b.one, a.zero | b.zero}; }
inline Value apply_or(Value a, Value b) { return {a.one | b.one, a.zero & b.zero}; }
inline Value apply_xor(Value a, Value b) {
  return {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}

template <typename Fetch>
Value run(const Program& program, Fetch fetch) {
  Value stack[32];
  int top = 0;
  for (int op : program.code) {
    if (op >= 0) {
      stack[top++] = fetch(op);
      continue;
    }
    switch (op) {
      case kNot: stack[top - 1] = apply_not(stack[top - 1]); break;
      case kAnd: top--; stack[top - 1] = apply_and(stack[top - 1], stack[top]); break;
      case kOr: top--; stack[top - 1] = apply_or(stack[top - 1], stack[top]); break;
      case kXor: top--; stack[top - 1] = apply_xor(stack[top - 1], stack[top]); break;
      case kConst0: stack[top++] = kZero; break;
      case kConst1: stack[top++] = kOne; break;
    }
  }
  return stack[0];
}

int stack_depth(const Program& program) {
  int top = 0, deepest = 0;
  for (int op : program.code) {
    if (op >= 0 || op == kConst0 || op == kConst1) top++;
    else if (op != kNot) top--;
    deepest = std::max(deepest, top);
  }
  return deepest;
}

}  // namespace

Program compile_expression(const std::string& text, const std::unordered_map<std::string, int>& pins,
                           const std::string& where) {
  ExpressionReader reader{text, pins, where};
  reader.disjunction();
  if (reader.peek() != '\0') reader.fail("trailing text");
  if (stack_depth(reader.program) > 32) reader.fail("too deep");
  return reader.program;
}

Value evaluate(const Program& program, const Value* inputs) {
  return run(program, [inputs](int i) { return inputs[i]; });
}

Value evaluate_indirect(const Program& program, const Value* values, const int* nodes) {
  return run(program, [values, nodes](int i) { return values[nodes[i]]; });
}

Program append_program(Program base, const Program& tail, const std::vector<int>& input_map) {
  for (int op : tail.code) base.code.push_back(op >= 0 ? input_map.at(op) : op);
  return base;
}

void Library::read(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw Failure("cannot read cell table " + path);
  std::string line;
  int number = 0;
  Cell* cell = nullptr;
  while (std::getline(in, line)) {
    number++;
    std::istringstream words(line);
    std::string key;
    if (!(words >> key)) continue;
    std::string where = path + ":" + std::to_string(number);
    std::string rest;
    std::getline(words, rest);
    size_t start = rest.find_first_not_of(' ');
    rest = start == std::string::npos ? "" : rest.substr(start);

    if (key == "cell") {
      std::istringstream fields(rest);
      std::string name, kind;
      fields >> name >> kind;
      cells.emplace_back();
      cell = &cells.back();
      cell->name = name;
      static const std::unordered_map<std::string, Kind> kinds = {
          {"comb", Kind::Comb}, {"tie", Kind::Tie}, {"flop", Kind::Flop}, {"latch", Kind::Latch},
          {"gate", Kind::Gate}, {"macro", Kind::Macro}, {"physical", Kind::Physical},
          {"tristate", Kind::Tristate}};
      auto found = kinds.find(kind);
      if (found == kinds.end()) throw Failure(where + ": unknown cell kind " + kind);
      cell->kind = found->second;
      continue;
    }
    if (!cell) throw Failure(where + ": " + key + " outside a cell");

    if (key == "pin") {
      std::istringstream fields(rest);
      std::string name, direction, role;
      fields >> name >> direction >> role;
      cell->index[name] = static_cast<int>(cell->pins.size());
      cell->pins.push_back(name);
      cell->output.push_back(direction != "input");
      cell->role.push_back(role);
      cell->function.emplace_back();
      cell->state.push_back(-1);
    } else if (key == "function") {
      std::string pin = rest.substr(0, rest.find(' '));
      std::string text = rest.substr(rest.find(' ') + 1);
      auto found = cell->index.find(pin);
      if (found == cell->index.end()) throw Failure(where + ": no pin " + pin);
      cell->function[found->second] = compile_expression(text, cell->index, where);
    } else if (key == "state") {
      std::istringstream fields(rest);
      std::string pin, polarity;
      fields >> pin >> polarity;
      cell->state.at(cell->index.at(pin)) = polarity == "inverse" ? 1 : 0;
    } else if (key == "clock") {
      std::string text = rest;
      if (!text.empty() && text[0] == '~') {
        cell->clock_inverted = true;
        text = text.substr(1);
      }
      auto found = cell->index.find(text);
      if (found == cell->index.end()) throw Failure(where + ": clock '" + rest + "' is not a single pin");
      cell->clock = found->second;
    } else if (key == "next") {
      cell->next = compile_expression(rest, cell->index, where);
    } else if (key == "clear") {
      cell->clear = compile_expression(rest, cell->index, where);
    } else if (key == "preset") {
      cell->preset = compile_expression(rest, cell->index, where);
    } else if (key == "enable") {
      cell->enable = compile_expression(rest, cell->index, where);
    } else if (key == "data") {
      cell->data = compile_expression(rest, cell->index, where);
    } else if (key == "end") {
      index[cell->name] = static_cast<int>(cells.size()) - 1;
      cell = nullptr;
    } else {
      throw Failure(where + ": unknown entry " + key);
    }
  }
  if (cells.empty()) throw Failure(path + " holds no cells");
}
