#include <cctype>
#include <cstring>
#include <zlib.h>

#include "atpg.hpp"

namespace atpg {

namespace {

std::string read_any(const std::string &path) {
    gzFile file = gzopen(path.c_str(), "rb");
    if (!file) throw Error("cannot open " + path);
    std::string text;
    char buffer[1 << 16];
    int count;
    while ((count = gzread(file, buffer, sizeof buffer)) > 0) text.append(buffer, count);
    if (count < 0) throw Error("cannot read " + path);
    gzclose(file);
    return text;
}

struct Token {
    enum Kind { WORD, STRING, SYMBOL, END } kind;
    std::string text;
    int line;
};

class Lexer {
  public:
    Lexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    Token next() {
        for (;;) {
            while (pos_ < text_.size() && (isspace((unsigned char)text_[pos_]) || text_[pos_] == '\\')) {
                if (text_[pos_] == '\n') line_++;
                pos_++;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos) fail("unterminated comment");
                for (size_t i = pos_; i < end; i++) line_ += text_[i] == '\n';
                pos_ = end + 2;
                continue;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n') pos_++;
                continue;
            }
            break;
        }
        if (pos_ >= text_.size()) return Token{Token::END, "", line_};
        char c = text_[pos_];
        if (c == '"') {
            size_t end = pos_ + 1;
            std::string value;
            while (end < text_.size() && text_[end] != '"') {
                if (text_[end] == '\\' && end + 1 < text_.size() && text_[end + 1] == '\n') {
                    end += 2;
                    line_++;
                    continue;
                }
                if (text_[end] == '\n') line_++;
                value += text_[end++];
            }
            if (end >= text_.size()) fail("unterminated string");
            pos_ = end + 1;
            return Token{Token::STRING, value, line_};
        }
        if (strchr("(){}:;,", c)) {
            pos_++;
            return Token{Token::SYMBOL, std::string(1, c), line_};
        }
        size_t start = pos_;
        while (pos_ < text_.size() && !isspace((unsigned char)text_[pos_]) && !strchr("(){}:;,\"", text_[pos_])) pos_++;
        return Token{Token::WORD, text_.substr(start, pos_ - start), line_};
    }

    [[noreturn]] void fail(const std::string &message) {
        throw Error(path_ + ":" + std::to_string(line_) + ": liberty: " + message);
    }

  private:
    const std::string &text_;
    std::string path_;
    size_t pos_ = 0;
    int line_ = 1;
};

struct Group {
    std::string type;
    std::vector<std::string> args;
    std::map<std::string, std::string> attributes;
    std::vector<std::unique_ptr<Group>> groups;
};

const char *KEPT[] = {"library", "cell", "pin", "bus", "ff", "latch", "statetable", "type", "pg_pin", "memory", nullptr};

bool kept(const std::string &type) {
    for (int i = 0; KEPT[i]; i++)
        if (type == KEPT[i]) return true;
    return false;
}

class Reader {
  public:
    Reader(Lexer &lexer) : lexer_(lexer) { advance(); }

    std::unique_ptr<Group> group_body(std::unique_ptr<Group> group, bool keep) {
        // called after '{'
        for (;;) {
            if (token_.kind == Token::END) lexer_.fail("unexpected end of file in group " + group->type);
            if (token_.kind == Token::SYMBOL && token_.text == "}") {
                advance();
                return group;
            }
            if (token_.kind == Token::SYMBOL && token_.text == ";") {
                advance();
                continue;
            }
            if (token_.kind != Token::WORD) lexer_.fail("unexpected '" + token_.text + "'");
            std::string name = token_.text;
            advance();
            if (token_.kind == Token::SYMBOL && token_.text == ":") {
                int line = token_.line;
                advance();
                std::string value;
                // a simple attribute may end at the end of its line without a semicolon
                while (!(token_.kind == Token::SYMBOL && (token_.text == ";" || token_.text == "}")) &&
                       (value.empty() || token_.line == line)) {
                    if (token_.kind == Token::END) lexer_.fail("unexpected end of file");
                    if (!value.empty()) value += " ";
                    value += token_.text;
                    advance();
                }
                if (token_.text == ";") advance();
                if (keep) group->attributes[name] = value;
                continue;
            }
            if (token_.kind == Token::SYMBOL && token_.text == "(") {
                advance();
                std::vector<std::string> args;
                while (!(token_.kind == Token::SYMBOL && token_.text == ")")) {
                    if (token_.kind == Token::END) lexer_.fail("unexpected end of file");
                    if (!(token_.kind == Token::SYMBOL && token_.text == ",")) args.push_back(token_.text);
                    advance();
                }
                advance();
                if (token_.kind == Token::SYMBOL && token_.text == "{") {
                    advance();
                    auto child = std::make_unique<Group>();
                    child->type = name;
                    child->args = args;
                    bool keep_child = keep && kept(name);
                    child = group_body(std::move(child), keep_child);
                    if (keep_child) group->groups.push_back(std::move(child));
                } else {
                    if (keep && !args.empty()) {
                        std::string value;
                        for (auto &arg : args) value += (value.empty() ? "" : ",") + arg;
                        group->attributes[name] = value;
                    }
                    if (token_.kind == Token::SYMBOL && token_.text == ";") advance();
                }
                continue;
            }
            lexer_.fail("unexpected '" + token_.text + "' after " + name);
        }
    }

    std::unique_ptr<Group> top() {
        if (token_.kind != Token::WORD || token_.text != "library") lexer_.fail("no library group");
        advance();
        if (token_.text != "(") lexer_.fail("expected '('");
        auto group = std::make_unique<Group>();
        group->type = "library";
        advance();
        while (token_.text != ")") {
            group->args.push_back(token_.text);
            advance();
        }
        advance();
        if (token_.text != "{") lexer_.fail("expected '{'");
        advance();
        return group_body(std::move(group), true);
    }

  private:
    void advance() { token_ = lexer_.next(); }
    Lexer &lexer_;
    Token token_;
};

std::string attribute(const Group &group, const char *name) {
    auto it = group.attributes.find(name);
    return it == group.attributes.end() ? std::string() : it->second;
}

}  // namespace

void Library::read(const std::string &path) {
    std::string text = read_any(path);
    Lexer lexer(text, path);
    Reader reader(lexer);
    auto library = reader.top();

    std::map<std::string, std::pair<int, int>> types;
    for (auto &group : library->groups) {
        if (group->type != "type" || group->args.empty()) continue;
        std::string from = attribute(*group, "bit_from"), to = attribute(*group, "bit_to");
        if (from.empty() || to.empty()) continue;
        types[group->args[0]] = {std::stoi(from), std::stoi(to)};
    }

    for (auto &group : library->groups) {
        if (group->type != "cell" || group->args.empty()) continue;
        LibCell cell;
        cell.name = group->args[0];
        cell.gating = attribute(*group, "clock_gating_integrated_cell");
        bool is_macro = !attribute(*group, "is_macro_cell").empty() || !attribute(*group, "is_memory_cell").empty();
        auto add_pin = [&](const Group &pin, const std::string &name) {
            LibPin entry;
            entry.name = name;
            std::string direction = attribute(pin, "direction");
            if (direction == "input") entry.direction = DIR_INPUT;
            else if (direction == "output") entry.direction = DIR_OUTPUT;
            else if (direction == "internal") entry.direction = DIR_INTERNAL;
            else if (direction == "inout") entry.direction = DIR_INOUT;
            else throw Error(path + ": cell " + cell.name + " pin " + name + " has direction '" + direction + "'");
            entry.function = attribute(pin, "function");
            if (entry.function.empty()) entry.function = attribute(pin, "state_function");
            if (!attribute(pin, "clock_gate_clock_pin").empty()) cell.gate_clock = name;
            if (!attribute(pin, "clock_gate_out_pin").empty()) cell.gate_out = name;
            if (!attribute(pin, "clock_gate_enable_pin").empty() || !attribute(pin, "clock_gate_test_pin").empty())
                cell.gate_enables.push_back(name);
            if (entry.direction == DIR_INTERNAL) {
                cell.internal_pins.push_back(name);
                return;
            }
            cell.pin_index[name] = (int)cell.pins.size();
            cell.pins.push_back(entry);
        };
        for (auto &child : group->groups) {
            if (child->type == "pin" && !child->args.empty()) {
                add_pin(*child, child->args[0]);
            } else if (child->type == "bus" && !child->args.empty()) {
                std::string type = attribute(*child, "bus_type");
                auto it = types.find(type);
                if (it == types.end()) throw Error(path + ": bus " + child->args[0] + " has unknown type " + type);
                int from = it->second.first, to = it->second.second;
                int step = from <= to ? 1 : -1;
                for (int bit = from;; bit += step) {
                    add_pin(*child, child->args[0] + "[" + std::to_string(bit) + "]");
                    if (bit == to) break;
                }
                is_macro = true;
            } else if (child->type == "ff") {
                cell.kind = CELL_FF;
                cell.var1 = child->args.size() > 0 ? child->args[0] : "";
                cell.var2 = child->args.size() > 1 ? child->args[1] : "";
                cell.clocked_on = attribute(*child, "clocked_on");
                cell.next_state = attribute(*child, "next_state");
                cell.clear = attribute(*child, "clear");
                cell.preset = attribute(*child, "preset");
                std::string value = attribute(*child, "clear_preset_var1");
                cell.clear_preset_var1 = value.empty() ? 'X' : value[0];
            } else if (child->type == "latch") {
                cell.kind = CELL_LATCH;
                cell.var1 = child->args.size() > 0 ? child->args[0] : "";
                cell.var2 = child->args.size() > 1 ? child->args[1] : "";
                cell.enable = attribute(*child, "enable");
                cell.data_in = attribute(*child, "data_in");
            } else if (child->type == "statetable") {
                cell.has_statetable = true;
            } else if (child->type == "memory") {
                std::string address = attribute(*child, "address_width"), word = attribute(*child, "word_width");
                if (!address.empty() && !word.empty()) {
                    cell.memory_address = std::stoi(address);
                    cell.memory_word = std::stoi(word);
                }
                is_macro = true;
            }
        }
        if (!cell.gating.empty()) cell.kind = CELL_ICG;
        else if (cell.has_statetable && cell.kind == CELL_COMB) cell.kind = CELL_MACRO;
        bool any_signal = false;
        for (auto &pin : cell.pins) any_signal |= pin.direction != DIR_INTERNAL;
        if (!any_signal) cell.kind = CELL_PHYSICAL;
        else if (is_macro && cell.kind == CELL_COMB) cell.kind = CELL_MACRO;
        cells[cell.name] = cell;
    }
}

void Library::finish() {
    for (auto &entry : cells) {
        LibCell &cell = entry.second;
        if (cell.kind == CELL_COMB) {
            for (auto &pin : cell.pins)
                if (pin.direction == DIR_OUTPUT && pin.function.empty() && cell.name.find("TIE") == std::string::npos)
                    cell.kind = CELL_MACRO;
        }
    }
}

}  // namespace atpg
