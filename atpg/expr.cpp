#include <cctype>

#include "atpg.hpp"

namespace atpg {

namespace {

// liberty precedence: ! and ' bind tightest, then ^, then * & or juxtaposition, then + |
class FunctionParser {
  public:
    FunctionParser(const std::string &text, const std::map<std::string, int> &variables)
        : text_(text), variables_(variables) {}

    Expr parse() {
        Expr expr;
        sum(expr);
        skip();
        if (pos_ != text_.size()) fail("unexpected '" + text_.substr(pos_) + "'");
        return expr;
    }

  private:
    void skip() {
        while (pos_ < text_.size() && isspace((unsigned char)text_[pos_])) pos_++;
    }
    bool at(char c) {
        skip();
        return pos_ < text_.size() && text_[pos_] == c;
    }
    [[noreturn]] void fail(const std::string &message) { throw Error("function \"" + text_ + "\": " + message); }

    void sum(Expr &expr) {
        product(expr);
        while (at('+') || at('|')) {
            pos_++;
            product(expr);
            expr.code.push_back(OP_OR);
        }
    }
    bool starts_factor() {
        skip();
        if (pos_ >= text_.size()) return false;
        char c = text_[pos_];
        return c == '(' || c == '!' || isalnum((unsigned char)c) || c == '_';
    }
    void product(Expr &expr) {
        exclusive(expr);
        for (;;) {
            if (at('*') || at('&')) {
                pos_++;
                exclusive(expr);
                expr.code.push_back(OP_AND);
            } else if (starts_factor()) {
                exclusive(expr);
                expr.code.push_back(OP_AND);
            } else {
                return;
            }
        }
    }
    void exclusive(Expr &expr) {
        unary(expr);
        while (at('^')) {
            pos_++;
            unary(expr);
            expr.code.push_back(OP_XOR);
        }
    }
    void unary(Expr &expr) {
        if (at('!')) {
            pos_++;
            unary(expr);
            expr.code.push_back(OP_NOT);
            return;
        }
        primary(expr);
        while (at('\'')) {
            pos_++;
            expr.code.push_back(OP_NOT);
        }
    }
    void primary(Expr &expr) {
        skip();
        if (at('(')) {
            pos_++;
            sum(expr);
            if (!at(')')) fail("missing ')'");
            pos_++;
            return;
        }
        size_t start = pos_;
        while (pos_ < text_.size() && (isalnum((unsigned char)text_[pos_]) || text_[pos_] == '_' ||
                                       text_[pos_] == '[' || text_[pos_] == ']'))
            pos_++;
        std::string name = text_.substr(start, pos_ - start);
        if (name.empty()) fail("expected a name");
        if (name == "0") {
            expr.code.push_back(OP_ZERO);
            return;
        }
        if (name == "1") {
            expr.code.push_back(OP_ONE);
            return;
        }
        auto it = variables_.find(name);
        if (it == variables_.end()) fail("unknown name " + name);
        expr.code.push_back(it->second);
    }

    const std::string &text_;
    const std::map<std::string, int> &variables_;
    size_t pos_ = 0;
};

}  // namespace

Expr parse_function(const std::string &text, const std::map<std::string, int> &variables) {
    return FunctionParser(text, variables).parse();
}

Word eval_word(const Expr &expr, const Word *inputs) {
    Word stack[64];
    int top = 0;
    for (int op : expr.code) {
        switch (op) {
            case OP_NOT: stack[top - 1] = w_not(stack[top - 1]); break;
            case OP_AND: top--; stack[top - 1] = w_and(stack[top - 1], stack[top]); break;
            case OP_OR: top--; stack[top - 1] = w_or(stack[top - 1], stack[top]); break;
            case OP_XOR: top--; stack[top - 1] = w_xor(stack[top - 1], stack[top]); break;
            case OP_ZERO: stack[top++] = word_const(0); break;
            case OP_ONE: stack[top++] = word_const(1); break;
            default: stack[top++] = inputs[op]; break;
        }
    }
    return stack[0];
}

int eval_scalar(const Expr &expr, const std::vector<int> &values) {
    Word inputs[64];
    for (size_t i = 0; i < values.size() && i < 64; i++) inputs[i] = word_const(values[i]);
    Word result = eval_word(expr, inputs);
    return (result.one & 1) ? 1 : (result.zero & 1) ? 0 : 2;
}

}  // namespace atpg
