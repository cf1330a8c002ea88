// Structural Verilog reader and elaboration into leaf cells and nets

#include <algorithm>
#include <cctype>
#include <climits>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <sstream>

#include "atpg.h"

namespace {

struct Token {
  std::string text;
  int line = 0;
  bool name = false;
};

struct Lexer {
  std::string file;
  std::string text;
  std::vector<Token> tokens;

  void run() {
    size_t i = 0;
    int line = 1;
    auto at = [&](size_t k) { return k < text.size() ? text[k] : '\0'; };
    while (i < text.size()) {
      char c = text[i];
      if (c == '\n') {
        line++;
        i++;
      } else if (std::isspace(static_cast<unsigned char>(c))) {
        i++;
      } else if (c == '/' && at(i + 1) == '/') {
        while (i < text.size() && text[i] != '\n') i++;
      } else if (c == '/' && at(i + 1) == '*') {
        size_t end = text.find("*/", i + 2);
        if (end == std::string::npos) throw Failure(file + ":" + std::to_string(line) + ": open comment");
        line += static_cast<int>(std::count(text.begin() + i, text.begin() + end, '\n'));
        i = end + 2;
      } else if (c == '(' && at(i + 1) == '*') {
        size_t end = text.find("*)", i + 2);
        if (end == std::string::npos) throw Failure(file + ":" + std::to_string(line) + ": open attribute");
        line += static_cast<int>(std::count(text.begin() + i, text.begin() + end, '\n'));
        i = end + 2;
      } else if (c == '`') {
        while (i < text.size() && text[i] != '\n') i++;
      } else if (c == '\\') {
        // An escaped name keeps its backslash, so that \a[3] never meets the bit a[3].
        size_t start = i;
        while (i < text.size() && !std::isspace(static_cast<unsigned char>(text[i]))) i++;
        tokens.push_back({text.substr(start, i - start), line, true});
      } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
        size_t start = i;
        while (i < text.size() && (std::isalnum(static_cast<unsigned char>(text[i])) || text[i] == '_' || text[i] == '$')) i++;
        tokens.push_back({text.substr(start, i - start), line, true});
      } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
        size_t start = i;
        while (i < text.size() && (std::isalnum(static_cast<unsigned char>(text[i])) || text[i] == '\'' || text[i] == '_')) i++;
        tokens.push_back({text.substr(start, i - start), line, false});
      } else {
        tokens.push_back({std::string(1, c), line, false});
        i++;
      }
    }
  }
};

// One part of a connection: a whole net, a bit or range of one, or constant bits
struct Part {
  std::string name;
  bool whole = true;
  int msb = 0, lsb = 0;
  std::vector<int> constant;  // most significant bit first
};

using Expression = std::vector<Part>;

struct Declaration {
  int msb = 0, lsb = 0;
  bool vector = false;
  int direction = 0;  // 0 wire, 1 input, 2 output, 3 inout
};

struct Statement {
  std::string type, name;
  std::vector<std::pair<std::string, Expression>> connections;
  bool named = true;
  std::string where;
};

struct Module {
  std::string name;
  std::vector<std::string> ports;
  std::map<std::string, Declaration> declarations;
  std::vector<std::pair<Expression, Expression>> assigns;
  std::vector<Statement> instances;
  std::string file;
};

struct Parser {
  Lexer& lexer;
  size_t position = 0;
  std::map<std::string, std::unique_ptr<Module>>& modules;

  const Token& peek() {
    static const Token end{"", 0, false};
    return position < lexer.tokens.size() ? lexer.tokens[position] : end;
  }
  std::string where() { return lexer.file + ":" + std::to_string(peek().line); }
  [[noreturn]] void fail(const std::string& message) {
    throw Failure(where() + ": " + message + (peek().text.empty() ? "" : " at '" + peek().text + "'"));
  }
  std::string take() {
    if (position >= lexer.tokens.size()) fail("unexpected end of file");
    return lexer.tokens[position++].text;
  }
  void expect(const std::string& text) {
    if (peek().text != text) fail("expected '" + text + "'");
    position++;
  }
  std::string name() {
    if (!peek().name) fail("expected a name");
    return take();
  }
  int number() {
    std::string text = take();
    if (text.empty() || !std::all_of(text.begin(), text.end(), ::isdigit)) fail("expected a number");
    return std::stoi(text);
  }

  std::vector<int> constant(const std::string& text) {
    size_t quote = text.find('\'');
    if (quote == std::string::npos || quote + 2 > text.size()) fail("cannot read constant " + text);
    int width = quote ? std::stoi(text.substr(0, quote)) : 32;
    char base = static_cast<char>(std::tolower(text[quote + 1]));
    std::string digits = text.substr(quote + 2);
    digits.erase(std::remove(digits.begin(), digits.end(), '_'), digits.end());
    std::vector<int> bits;
    for (char d : digits) {
      if (base == 'b') {
        if (d != '0' && d != '1') fail("constant " + text + " has an unknown bit");
        bits.push_back(d - '0');
      } else if (base == 'h') {
        int v = std::isdigit(static_cast<unsigned char>(d)) ? d - '0' : std::tolower(d) - 'a' + 10;
        if (v < 0 || v > 15) fail("constant " + text + " has an unknown digit");
        for (int b = 3; b >= 0; b--) bits.push_back((v >> b) & 1);
      } else if (base == 'd') {
        long long value = std::stoll(digits);
        bits.clear();
        for (int b = width - 1; b >= 0; b--) bits.push_back(static_cast<int>((value >> b) & 1));
        break;
      } else {
        fail("constant " + text + " has an unknown base");
      }
    }
    while (static_cast<int>(bits.size()) > width) bits.erase(bits.begin());
    while (static_cast<int>(bits.size()) < width) bits.insert(bits.begin(), 0);
    return bits;
  }

  void primary(Expression& out) {
    if (peek().text == "{") {
      position++;
      while (true) {
        primary(out);
        if (peek().text == ",") {
          position++;
          continue;
        }
        expect("}");
        return;
      }
    }
    if (!peek().name) {
      Part part;
      part.constant = constant(take());
      out.push_back(part);
      return;
    }
    Part part;
    part.name = name();
    if (peek().text == "[") {
      position++;
      part.whole = false;
      part.msb = part.lsb = number();
      if (peek().text == ":") {
        position++;
        part.lsb = number();
      }
      expect("]");
    }
    out.push_back(part);
  }

  void range(Declaration& declaration) {
    if (peek().text != "[") return;
    position++;
    declaration.vector = true;
    declaration.msb = number();
    expect(":");
    declaration.lsb = number();
    expect("]");
  }

  void declare(Module& module, int direction) {
    Declaration declaration;
    declaration.direction = direction;
    if (peek().text == "wire") position++;
    range(declaration);
    while (true) {
      std::string net = name();
      auto found = module.declarations.find(net);
      if (found != module.declarations.end()) {
        // "output x; wire x;" declares one net twice
        if (direction == 0) {
          if (found->second.vector != declaration.vector || found->second.msb != declaration.msb ||
              found->second.lsb != declaration.lsb)
            fail("net " + net + " declared twice with different ranges");
        } else {
          found->second = declaration;
        }
      } else {
        module.declarations[net] = declaration;
      }
      if (peek().text == ",") {
        position++;
        continue;
      }
      expect(";");
      return;
    }
  }

  void instance(Module& module, const std::string& type) {
    Statement statement;
    statement.type = type;
    statement.where = where();
    if (peek().text == "#") {
      // Parameters of a cell have no meaning for its function.
      position++;
      expect("(");
      int depth = 1;
      while (depth) {
        std::string t = take();
        if (t == "(") depth++;
        if (t == ")") depth--;
      }
    }
    statement.name = name();
    expect("(");
    if (peek().text == ".") {
      while (true) {
        expect(".");
        std::string pin = name();
        expect("(");
        Expression expression;
        if (peek().text != ")") primary(expression);
        expect(")");
        statement.connections.emplace_back(pin, expression);
        if (peek().text == ",") {
          position++;
          continue;
        }
        break;
      }
    } else if (peek().text != ")") {
      statement.named = false;
      while (true) {
        Expression expression;
        primary(expression);
        statement.connections.emplace_back("", expression);
        if (peek().text == ",") {
          position++;
          continue;
        }
        break;
      }
    }
    expect(")");
    expect(";");
    module.instances.push_back(statement);
  }

  void module() {
    auto module = std::make_unique<Module>();
    module->file = lexer.file;
    module->name = name();
    if (peek().text == "#") fail("module parameters are not supported");
    if (peek().text == "(") {
      position++;
      while (peek().text != ")") {
        if (peek().text == "input" || peek().text == "output" || peek().text == "inout")
          fail("port declarations in the module header are not supported");
        module->ports.push_back(name());
        if (peek().text == ",") position++;
      }
      position++;
    }
    expect(";");
    while (true) {
      std::string word = peek().text;
      if (word == "endmodule") {
        position++;
        break;
      }
      if (word == "input" || word == "output" || word == "inout" || word == "wire") {
        position++;
        declare(*module, word == "input" ? 1 : word == "output" ? 2 : word == "inout" ? 3 : 0);
      } else if (word == "assign") {
        position++;
        while (true) {
          Expression left, right;
          primary(left);
          expect("=");
          primary(right);
          module->assigns.emplace_back(left, right);
          if (peek().text == ",") {
            position++;
            continue;
          }
          expect(";");
          break;
        }
      } else if (word == "reg" || word == "always" || word == "initial" || word == "parameter" ||
                 word == "localparam" || word == "generate" || word == "function" || word == "task" ||
                 word == "integer" || word == "supply0" || word == "supply1" || word == "tri") {
        fail("'" + word + "' is not structural Verilog");
      } else if (peek().name) {
        position++;
        instance(*module, word);
      } else {
        fail("cannot read statement");
      }
    }
    std::string key = module->name;
    if (modules.count(key)) fail("module " + key + " defined twice");
    modules[key] = std::move(module);
  }

  void run() {
    while (position < lexer.tokens.size()) {
      if (peek().text != "module") fail("expected 'module'");
      position++;
      module();
    }
  }
};

struct Builder {
  const Library& library;
  const std::map<std::string, std::unique_ptr<Module>>& modules;
  const std::vector<std::string>& black_boxes;
  Design design;
  std::vector<int> parent;

  int new_net(const std::string& name) {
    design.net_names.push_back(name);
    parent.push_back(static_cast<int>(parent.size()));
    return static_cast<int>(parent.size()) - 1;
  }
  int find(int net) {
    while (parent[net] != net) {
      parent[net] = parent[parent[net]];
      net = parent[net];
    }
    return net;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a == b) return;
    // The constants stay roots so that a tied net keeps its value.
    if (b <= 1) std::swap(a, b);
    parent[b] = a;
  }

  // Bits of a connection, least significant first
  std::vector<int> bits(const Expression& expression, std::unordered_map<std::string, int>& scope,
                        const Module& module, const std::string& prefix, const std::string& where) {
    std::vector<int> result;
    for (auto part = expression.rbegin(); part != expression.rend(); ++part) {
      if (part->name.empty()) {
        for (auto bit = part->constant.rbegin(); bit != part->constant.rend(); ++bit)
          result.push_back(*bit ? design.const1 : design.const0);
        continue;
      }
      auto found = module.declarations.find(part->name);
      if (found == module.declarations.end())
        throw Failure(where + ": net " + part->name + " is not declared in " + module.name);
      const Declaration& declaration = found->second;
      int msb = part->whole ? declaration.msb : part->msb;
      int lsb = part->whole ? declaration.lsb : part->lsb;
      if (!declaration.vector && !part->whole) throw Failure(where + ": " + part->name + " is not a vector");
      int low = std::min(declaration.msb, declaration.lsb), high = std::max(declaration.msb, declaration.lsb);
      if (std::min(msb, lsb) < low || std::max(msb, lsb) > high)
        throw Failure(where + ": " + part->name + " range outside its declaration");
      int step = msb >= lsb ? -1 : 1;
      for (int i = lsb;; i -= step) {
        std::string key = declaration.vector ? part->name + "[" + std::to_string(i) + "]" : part->name;
        auto net = scope.find(key);
        if (net == scope.end()) net = scope.emplace(key, new_net(prefix + key)).first;
        result.push_back(net->second);
        if (i == msb) break;
      }
    }
    return result;
  }

  void elaborate(const Module& module, const std::string& prefix,
                 const std::unordered_map<std::string, std::vector<int>>& bindings) {
    std::unordered_map<std::string, int> scope;
    for (const auto& [name, declaration] : module.declarations) {
      auto bound = bindings.find(name);
      int width = std::abs(declaration.msb - declaration.lsb) + 1;
      for (int k = 0; k < width; k++) {
        int i = declaration.lsb + (declaration.msb >= declaration.lsb ? k : -k);
        std::string key = declaration.vector ? name + "[" + std::to_string(i) + "]" : name;
        if (bound != bindings.end() && k < static_cast<int>(bound->second.size()))
          scope[key] = bound->second[k];
        else
          scope[key] = new_net(prefix + key);
      }
    }

    for (const auto& [left, right] : module.assigns) {
      std::string where = module.file + ": assign in " + module.name;
      auto a = bits(left, scope, module, prefix, where);
      auto b = bits(right, scope, module, prefix, where);
      if (a.size() != b.size()) throw Failure(where + ": widths differ");
      for (size_t k = 0; k < a.size(); k++) join(a[k], b[k]);
      design.assigned_aliases += static_cast<int>(a.size());
    }

    for (const Statement& statement : module.instances) {
      std::string path = prefix + statement.name;
      bool boxed = std::find(black_boxes.begin(), black_boxes.end(), statement.type) != black_boxes.end();
      auto child = modules.find(statement.type);
      if (child != modules.end() && !boxed) {
        std::unordered_map<std::string, std::vector<int>> child_bindings;
        for (size_t k = 0; k < statement.connections.size(); k++) {
          std::string port = statement.named ? statement.connections[k].first
                                             : (k < child->second->ports.size() ? child->second->ports[k] : "");
          if (port.empty() || !child->second->declarations.count(port))
            throw Failure(statement.where + ": " + statement.type + " has no port " + port);
          child_bindings[port] = bits(statement.connections[k].second, scope, module, prefix, statement.where);
        }
        elaborate(*child->second, path + "/", child_bindings);
        continue;
      }
      if (!statement.named) throw Failure(statement.where + ": leaf " + path + " connects by position");

      Leaf leaf;
      leaf.name = path;
      if (boxed) {
        if (child == modules.end())
          throw Failure(statement.where + ": black box " + statement.type + " has no module declaration to give its ports");
        leaf.box_module = statement.type;
        for (const auto& [pin, expression] : statement.connections) {
          auto found = child->second->declarations.find(pin);
          if (found == child->second->declarations.end() || found->second.direction == 0)
            throw Failure(statement.where + ": " + statement.type + " has no port " + pin);
          auto nets = bits(expression, scope, module, prefix, statement.where);
          const Declaration& declaration = found->second;
          for (size_t k = 0; k < nets.size(); k++) {
            int i = declaration.lsb + (declaration.msb >= declaration.lsb ? 1 : -1) * static_cast<int>(k);
            std::string name = declaration.vector ? pin + "[" + std::to_string(i) + "]" : pin;
            leaf.box_pins.push_back({name, declaration.direction == 2, nets[k]});
          }
        }
        design.leaves.push_back(leaf);
        continue;
      }
      auto cell = library.index.find(statement.type);
      if (cell == library.index.end())
        throw Failure(statement.where + ": unknown cell type " + statement.type + " (" + path + ")");
      const Cell& model = library.cells[cell->second];
      leaf.cell = cell->second;
      leaf.nets.assign(model.pins.size(), -1);
      for (const auto& [pin, expression] : statement.connections) {
        auto nets = bits(expression, scope, module, prefix, statement.where);
        if (model.kind == Kind::Macro) {
          auto found = model.index.find(pin);
          if (found == model.index.end()) throw Failure(statement.where + ": " + model.name + " has no pin " + pin);
          for (size_t k = 0; k < nets.size(); k++) {
            std::string name = nets.size() > 1 || expression.size() > 1 || (!expression.empty() && !expression[0].whole)
                                   ? pin + "[" + std::to_string(k) + "]" : pin;
            leaf.box_pins.push_back({name, static_cast<bool>(model.output[found->second]), nets[k]});
          }
          continue;
        }
        auto found = model.index.find(pin);
        if (found == model.index.end()) throw Failure(statement.where + ": " + model.name + " has no pin " + pin);
        if (nets.size() > 1) throw Failure(statement.where + ": pin " + pin + " of " + path + " is wider than one bit");
        if (!nets.empty()) leaf.nets[found->second] = nets[0];
      }
      design.leaves.push_back(leaf);
    }
  }
};

}  // namespace

Design read_design(const std::vector<std::string>& files, const std::string& top,
                   const std::vector<std::string>& black_boxes, const Library& library) {
  std::map<std::string, std::unique_ptr<Module>> modules;
  for (const std::string& file : files) {
    std::ifstream in(file);
    if (!in) throw Failure("cannot read netlist " + file);
    std::stringstream content;
    content << in.rdbuf();
    Lexer lexer{file, content.str(), {}};
    lexer.run();
    Parser parser{lexer, 0, modules};
    parser.run();
  }
  auto found = modules.find(top);
  if (found == modules.end()) throw Failure("no module " + top + " in the netlist");

  Builder builder{library, modules, black_boxes, {}, {}};
  builder.new_net("1'b0");
  builder.new_net("1'b1");
  std::unordered_map<std::string, std::vector<int>> none;
  builder.elaborate(*found->second, "", none);

  // Ports of the top, in declaration order of the header
  const Module& module = *found->second;
  for (const std::string& name : module.ports) {
    const Declaration& declaration = module.declarations.at(name);
    if (declaration.direction == 0) throw Failure("port " + name + " of " + top + " has no direction");
    if (declaration.direction == 3) throw Failure("inout port " + name + " of " + top + " is not supported");
    int width = std::abs(declaration.msb - declaration.lsb) + 1;
    for (int k = 0; k < width; k++) {
      int i = declaration.lsb + (declaration.msb >= declaration.lsb ? k : -k);
      std::string key = declaration.vector ? name + "[" + std::to_string(i) + "]" : name;
      Port port;
      port.name = key;
      port.base = name;
      port.output = declaration.direction == 2;
      auto net = std::find(builder.design.net_names.begin(), builder.design.net_names.end(), key);
      port.net = static_cast<int>(net - builder.design.net_names.begin());
      builder.design.ports.push_back(port);
    }
  }

  // Nets to their union roots, renumbered densely with the constants first
  Design& design = builder.design;
  std::vector<int> number(builder.parent.size(), -1);
  std::vector<std::string> names;
  for (size_t net = 0; net < builder.parent.size(); net++) {
    int root = builder.find(static_cast<int>(net));
    if (number[root] < 0) {
      number[root] = static_cast<int>(names.size());
      names.push_back(design.net_names[root]);
    }
  }
  auto map = [&](int net) { return net < 0 ? -1 : number[builder.find(net)]; };
  for (Leaf& leaf : design.leaves) {
    for (int& net : leaf.nets) net = map(net);
    for (BoxPin& pin : leaf.box_pins) pin.net = map(pin.net);
  }
  for (Port& port : design.ports) port.net = map(port.net);
  design.net_names = names;
  return design;
}
