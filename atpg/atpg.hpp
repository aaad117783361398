#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

struct Error : std::runtime_error {
    using std::runtime_error::runtime_error;
};

// liberty

enum Direction { DIR_INPUT, DIR_OUTPUT, DIR_INTERNAL, DIR_INOUT };

enum CellKind { CELL_COMB, CELL_FF, CELL_LATCH, CELL_ICG, CELL_MACRO, CELL_PHYSICAL };

struct LibPin {
    std::string name;
    Direction direction = DIR_INPUT;
    std::string function;
};

struct LibCell {
    std::string name;
    CellKind kind = CELL_COMB;
    std::vector<LibPin> pins;  // bus pins expanded to name[i]
    std::map<std::string, int> pin_index;
    std::string var1, var2;
    std::string clocked_on, next_state, clear, preset;
    char clear_preset_var1 = 'X';
    std::string enable, data_in;
    bool has_statetable = false;
    std::string gating;  // clock_gating_integrated_cell value
    std::string gate_clock, gate_out;
    std::vector<std::string> gate_enables;
    std::vector<std::string> internal_pins;
    int memory_address = 0, memory_word = 0;  // memory group, 0 where the cell has none
    int find(const std::string &pin) const {
        auto it = pin_index.find(pin);
        return it == pin_index.end() ? -1 : it->second;
    }
};

struct Library {
    std::map<std::string, LibCell> cells;
    void read(const std::string &path);
    void finish();
};

// structural verilog

struct VInstance {
    std::string name, master;
    std::vector<std::pair<std::string, std::vector<std::string>>> pins;  // bits, msb first
    int line = 0;
};

struct VModule {
    std::string name;
    std::vector<std::string> ports;
    std::map<std::string, std::string> directions;
    std::map<std::string, std::pair<int, int>> ranges;
    std::vector<std::pair<std::string, std::string>> assigns;
    std::vector<VInstance> instances;
    std::vector<std::string> bits(const std::string &name) const;
};

struct VDesign {
    std::map<std::string, VModule> modules;
    void read(const std::string &path);
};

// expressions over numbered variables, in postfix
enum Op : int { OP_NOT = -1, OP_AND = -2, OP_OR = -3, OP_XOR = -4, OP_ZERO = -5, OP_ONE = -6 };

struct Expr {
    std::vector<int> code;
    bool empty() const { return code.empty(); }
};

Expr parse_function(const std::string &text, const std::map<std::string, int> &variables);
int eval_scalar(const Expr &expr, const std::vector<int> &values);  // 0, 1 or 2 for X

// three-valued words: bit b of one is set where machine b is 1, of zero where it is 0
struct Word {
    uint64_t one, zero;
};
inline Word word_x() { return Word{0, 0}; }
inline Word word_const(int value) { return value == 1 ? Word{~0ull, 0} : value == 0 ? Word{0, ~0ull} : Word{0, 0}; }
inline Word w_not(Word a) { return Word{a.zero, a.one}; }
inline Word w_and(Word a, Word b) { return Word{a.one & b.one, a.zero | b.zero}; }
inline Word w_or(Word a, Word b) { return Word{a.one | b.one, a.zero & b.zero}; }
inline Word w_xor(Word a, Word b) {
    return Word{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
inline Word w_merge(Word a, Word b) { return Word{a.one & b.one, a.zero & b.zero}; }
inline Word w_mux(Word select, Word when1, Word when0) {
    uint64_t can1 = (~select.zero & ~when1.zero) | (~select.one & ~when0.zero);
    uint64_t can0 = (~select.zero & ~when1.one) | (~select.one & ~when0.one);
    return Word{~can0, ~can1};
}
inline uint64_t w_diff(Word a, Word b) { return (a.one & b.zero) | (a.zero & b.one); }
inline bool w_same(Word a, Word b) { return a.one == b.one && a.zero == b.zero; }
Word eval_word(const Expr &expr, const Word *inputs);

// flat netlist

constexpr int NET_ZERO = 0, NET_ONE = 1, NET_NONE = -1;

struct Cell {
    std::string path;
    const LibCell *lib = nullptr;
    std::vector<int> nets;  // by library pin index, NET_NONE where open
    int block = 0;          // 0 top, 1.. partition instances
};

struct Port {
    std::string name;  // bit name, such as scan_in[3]
    bool input = true;
    int net = NET_NONE;
};

struct Netlist {
    std::vector<std::string> net_names;
    std::vector<Cell> cells;
    std::vector<Port> ports;
    std::vector<std::string> blocks{"top"};
    void flatten(const VDesign &design, const Library &library, const std::string &top);
    int new_net(const std::string &name) {
        net_names.push_back(name);
        return (int)net_names.size() - 1;
    }
};

}  // namespace atpg
