#include <cctype>
#include <cstring>
#include <fstream>
#include <functional>
#include <sstream>

#include "atpg.hpp"

namespace atpg {

namespace {

struct VToken {
    enum Kind { NAME, NUMBER, SYMBOL, END } kind;
    std::string text;
    int line;
};

class VLexer {
  public:
    VLexer(const std::string &text, const std::string &path) : text_(text), path_(path) {}

    VToken next() {
        for (;;) {
            while (pos_ < text_.size() && isspace((unsigned char)text_[pos_])) {
                if (text_[pos_] == '\n') line_++;
                pos_++;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '/') {
                while (pos_ < text_.size() && text_[pos_] != '\n') pos_++;
                continue;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '/' && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*/", pos_ + 2);
                if (end == std::string::npos) fail("unterminated comment");
                for (size_t i = pos_; i < end; i++) line_ += text_[i] == '\n';
                pos_ = end + 2;
                continue;
            }
            if (pos_ + 1 < text_.size() && text_[pos_] == '(' && text_[pos_ + 1] == '*') {
                size_t end = text_.find("*)", pos_ + 2);
                if (end == std::string::npos) fail("unterminated attribute");
                pos_ = end + 2;
                continue;
            }
            break;
        }
        if (pos_ >= text_.size()) return VToken{VToken::END, "", line_};
        char c = text_[pos_];
        if (c == '\\') {
            size_t start = ++pos_;
            while (pos_ < text_.size() && !isspace((unsigned char)text_[pos_])) pos_++;
            return VToken{VToken::NAME, text_.substr(start, pos_ - start), line_};
        }
        if (isalpha((unsigned char)c) || c == '_') {
            size_t start = pos_;
            while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '$'))
                pos_++;
            return VToken{VToken::NAME, text_.substr(start, pos_ - start), line_};
        }
        if (isdigit((unsigned char)c) || c == '\'') {
            size_t start = pos_;
            while (pos_ < text_.size() && isdigit((unsigned char)text_[pos_])) pos_++;
            if (pos_ < text_.size() && text_[pos_] == '\'') {
                pos_++;
                while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' || text_[pos_] == '?'))
                    pos_++;
            }
            return VToken{VToken::NUMBER, text_.substr(start, pos_ - start), line_};
        }
        if (strchr("()[]{},;:.=#", c)) {
            pos_++;
            return VToken{VToken::SYMBOL, std::string(1, c), line_};
        }
        fail(std::string("unexpected character '") + c + "'");
    }

    [[noreturn]] void fail(const std::string &message) {
        throw Error(path_ + ":" + std::to_string(line_) + ": verilog: " + message);
    }

  private:
    const std::string &text_;
    std::string path_;
    size_t pos_ = 0;
    int line_ = 1;
};

std::vector<std::string> constant_bits(const std::string &text, VLexer &lexer) {
    size_t quote = text.find('\'');
    std::vector<std::string> bits;
    if (quote == std::string::npos) {
        unsigned long long value = std::stoull(text);
        for (int bit = 31; bit >= 0; bit--) bits.push_back((value >> bit) & 1 ? "1'b1" : "1'b0");
        return bits;
    }
    int width = quote ? std::stoi(text.substr(0, quote)) : 32;
    size_t at = quote + 1;
    if (at < text.size() && (text[at] == 's' || text[at] == 'S')) at++;
    if (at >= text.size()) lexer.fail("bad constant " + text);
    char base = tolower(text[at]);
    std::string digits;
    for (char c : text.substr(at + 1))
        if (c != '_') digits += c;
    std::vector<char> raw;
    if (base == 'b' || base == 'h' || base == 'o') {
        int per = base == 'b' ? 1 : base == 'h' ? 4 : 3;
        for (char c : digits) {
            if (strchr("xXzZ?", c)) {
                for (int i = 0; i < per; i++) raw.push_back('x');
                continue;
            }
            int value = isdigit((unsigned char)c) ? c - '0' : tolower(c) - 'a' + 10;
            for (int i = per - 1; i >= 0; i--) raw.push_back((value >> i) & 1 ? '1' : '0');
        }
    } else if (base == 'd') {
        unsigned long long value = std::stoull(digits);
        for (int i = 63; i >= 0; i--) raw.push_back((value >> i) & 1 ? '1' : '0');
    } else {
        lexer.fail("bad constant " + text);
    }
    while ((int)raw.size() < width) raw.insert(raw.begin(), '0');
    raw.erase(raw.begin(), raw.end() - width);
    for (char c : raw) bits.push_back(c == '1' ? "1'b1" : c == '0' ? "1'b0" : "1'bx");
    return bits;
}

class VParser {
  public:
    VParser(VLexer &lexer) : lexer_(lexer) { advance(); }

    void parse(std::map<std::string, VModule> &modules) {
        while (token_.kind != VToken::END) {
            if (token_.kind == VToken::NAME && token_.text == "module") {
                VModule module = parse_module();
                modules[module.name] = module;
            } else {
                lexer_.fail("expected module, found '" + token_.text + "'");
            }
        }
    }

  private:
    void advance() { token_ = lexer_.next(); }
    std::string take() {
        std::string text = token_.text;
        if (token_.kind == VToken::END) lexer_.fail("unexpected end of file");
        advance();
        return text;
    }
    void expect(const char *text) {
        if (token_.text != text) lexer_.fail(std::string("expected '") + text + "', found '" + token_.text + "'");
        advance();
    }
    int integer() {
        if (token_.kind != VToken::NUMBER) lexer_.fail("expected a number, found '" + token_.text + "'");
        return std::stoi(take());
    }

    std::vector<std::string> expression(const VModule &module) {
        if (token_.text == "{") {
            advance();
            std::vector<std::string> bits;
            for (;;) {
                auto part = expression(module);
                bits.insert(bits.end(), part.begin(), part.end());
                if (token_.text == "}") {
                    advance();
                    return bits;
                }
                expect(",");
            }
        }
        if (token_.kind == VToken::NUMBER) return constant_bits(take(), lexer_);
        if (token_.kind != VToken::NAME) lexer_.fail("expected a net, found '" + token_.text + "'");
        std::string name = take();
        if (token_.text == "[") {
            advance();
            int high = integer();
            if (token_.text == ":") {
                advance();
                int low = integer();
                expect("]");
                std::vector<std::string> bits;
                int step = high >= low ? -1 : 1;
                for (int i = high;; i += step) {
                    bits.push_back(name + "[" + std::to_string(i) + "]");
                    if (i == low) break;
                }
                return bits;
            }
            expect("]");
            return {name + "[" + std::to_string(high) + "]"};
        }
        return module.bits(name);
    }

    VModule parse_module() {
        expect("module");
        VModule module;
        module.name = take();
        if (token_.text == "(") {
            advance();
            while (token_.text != ")") {
                std::string name = take();
                if (name != ",") module.ports.push_back(name);
            }
            advance();
        }
        expect(";");
        for (;;) {
            if (token_.kind == VToken::END) lexer_.fail("missing endmodule in " + module.name);
            std::string word = token_.text;
            if (word == "endmodule") {
                advance();
                return module;
            }
            if (word == "input" || word == "output" || word == "inout" || word == "wire" || word == "supply0" ||
                word == "supply1" || word == "tri") {
                advance();
                bool has_range = false;
                std::pair<int, int> range;
                if (token_.text == "[") {
                    advance();
                    range.first = integer();
                    expect(":");
                    range.second = integer();
                    expect("]");
                    has_range = true;
                }
                for (;;) {
                    std::string name = take();
                    if (has_range) module.ranges[name] = range;
                    if (word == "input" || word == "output" || word == "inout") module.directions[name] = word;
                    std::string separator = take();
                    if (separator == ";") break;
                    if (separator != ",") lexer_.fail("expected ',' or ';' in a declaration");
                }
                continue;
            }
            if (word == "assign") {
                advance();
                auto left = expression(module);
                expect("=");
                auto right = expression(module);
                expect(";");
                if (left.size() != right.size()) lexer_.fail("assign of unequal widths");
                for (size_t i = 0; i < left.size(); i++) module.assigns.push_back({left[i], right[i]});
                continue;
            }
            if (token_.kind == VToken::NAME) {
                VInstance instance;
                instance.line = token_.line;
                instance.master = take();
                if (token_.text == "#") lexer_.fail("parameters on an instance of " + instance.master);
                instance.name = take();
                expect("(");
                while (token_.text != ")") {
                    if (token_.text == ",") {
                        advance();
                        continue;
                    }
                    if (token_.text != ".") lexer_.fail("positional connections on " + instance.name);
                    advance();
                    std::string pin = take();
                    expect("(");
                    std::vector<std::string> bits;
                    if (token_.text != ")") bits = expression(module);
                    expect(")");
                    instance.pins.push_back({pin, bits});
                }
                advance();
                expect(";");
                module.instances.push_back(std::move(instance));
                continue;
            }
            lexer_.fail("unexpected '" + word + "' in module " + module.name);
        }
    }

    VLexer &lexer_;
    VToken token_;
};

}  // namespace

std::vector<std::string> VModule::bits(const std::string &name) const {
    auto it = ranges.find(name);
    if (it == ranges.end()) return {name};
    std::vector<std::string> bits;
    int high = it->second.first, low = it->second.second;
    int step = high >= low ? -1 : 1;
    for (int i = high;; i += step) {
        bits.push_back(name + "[" + std::to_string(i) + "]");
        if (i == low) break;
    }
    return bits;
}

void VDesign::read(const std::string &path) {
    std::ifstream file(path);
    if (!file) throw Error("cannot open " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    VLexer lexer(text, path);
    VParser parser(lexer);
    parser.parse(modules);
}

void Netlist::flatten(const VDesign &design, const Library &library, const std::string &top) {
    auto found = design.modules.find(top);
    if (found == design.modules.end()) throw Error("no module " + top + " in the netlists");
    net_names = {"1'b0", "1'b1"};

    std::function<void(const VModule &, const std::string &, std::unordered_map<std::string, int> &, int)> expand;
    expand = [&](const VModule &module, const std::string &prefix, std::unordered_map<std::string, int> &nets, int block) {
        for (auto &assign : module.assigns) {
            // a plain alias: both names share a net
            auto net_of = [&](const std::string &bit) {
                if (bit == "1'b0") return NET_ZERO;
                if (bit == "1'b1") return NET_ONE;
                if (bit == "1'bx") throw Error(module.name + ": assign of x");
                auto it = nets.find(bit);
                if (it != nets.end()) return it->second;
                int net = new_net(prefix + bit);
                nets[bit] = net;
                return net;
            };
            auto left = nets.find(assign.first);
            if (left != nets.end() && assign.second != "1'b0" && assign.second != "1'b1" && !nets.count(assign.second)) {
                nets[assign.second] = left->second;
                continue;
            }
            int source = net_of(assign.second);
            auto it = nets.find(assign.first);
            if (it != nets.end() && it->second != source)
                throw Error(module.name + ": assign to " + assign.first + ", which is already connected");
            nets[assign.first] = source;
        }
        for (auto &instance : module.instances) {
            auto net_of = [&](const std::string &bit) {
                if (bit == "1'b0") return NET_ZERO;
                if (bit == "1'b1") return NET_ONE;
                if (bit == "1'bx") return NET_NONE;
                auto it = nets.find(bit);
                if (it != nets.end()) return it->second;
                int net = new_net(prefix + bit);
                nets[bit] = net;
                return net;
            };
            auto sub = design.modules.find(instance.master);
            if (sub != design.modules.end()) {
                std::unordered_map<std::string, int> inner;
                for (auto &pin : instance.pins) {
                    auto bits = sub->second.bits(pin.first);
                    if (!sub->second.directions.count(pin.first))
                        throw Error(module.name + ": " + instance.name + " connects " + pin.first + ", which " +
                                    instance.master + " does not have");
                    if (bits.size() != pin.second.size() && !pin.second.empty())
                        throw Error(module.name + ": " + instance.name + "." + pin.first + " has " +
                                    std::to_string(pin.second.size()) + " bits for " + std::to_string(bits.size()));
                    for (size_t i = 0; i < pin.second.size(); i++) inner[bits[i]] = net_of(pin.second[i]);
                }
                int inner_block = block;
                if (prefix.empty()) {
                    blocks.push_back(instance.name);
                    inner_block = (int)blocks.size() - 1;
                }
                expand(sub->second, prefix + instance.name + "/", inner, inner_block);
                continue;
            }
            auto lib = library.cells.find(instance.master);
            if (lib == library.cells.end()) {
                if (instance.pins.empty()) continue;  // physical-only cell without a liberty view
                throw Error(module.name + ": line " + std::to_string(instance.line) + ": no liberty view of " +
                            instance.master + " (" + instance.name + ")");
            }
            if (lib->second.kind == CELL_PHYSICAL) {
                if (!instance.pins.empty()) throw Error(instance.name + ": physical cell " + instance.master + " has connections");
                continue;
            }
            Cell cell;
            cell.path = prefix + instance.name;
            cell.lib = &lib->second;
            cell.block = block;
            cell.nets.assign(cell.lib->pins.size(), NET_NONE);
            for (auto &pin : instance.pins) {
                if (pin.second.size() > 1) {
                    for (size_t i = 0; i < pin.second.size(); i++) {
                        int bit = (int)(pin.second.size() - 1 - i);
                        int index = cell.lib->find(pin.first + "[" + std::to_string(bit) + "]");
                        if (index < 0) throw Error(cell.path + ": " + instance.master + " has no pin " + pin.first);
                        cell.nets[index] = net_of(pin.second[i]);
                    }
                    continue;
                }
                int index = cell.lib->find(pin.first);
                if (index < 0) index = cell.lib->find(pin.first + "[0]");
                if (index < 0) throw Error(cell.path + ": " + instance.master + " has no pin " + pin.first);
                if (!pin.second.empty()) cell.nets[index] = net_of(pin.second[0]);
            }
            cells.push_back(std::move(cell));
        }
    };

    const VModule &module = found->second;
    std::unordered_map<std::string, int> nets;
    for (auto &port : module.ports) {
        auto direction = module.directions.find(port);
        if (direction == module.directions.end()) throw Error(top + ": port " + port + " has no direction");
        if (direction->second == "inout") throw Error(top + ": inout port " + port);
        for (auto &bit : module.bits(port)) {
            int net = new_net(bit);
            nets[bit] = net;
            ports.push_back(Port{bit, direction->second == "input", net});
        }
    }
    expand(module, "", nets, 0);
}

}  // namespace atpg
