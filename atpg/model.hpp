#pragma once

#include "atpg.hpp"

namespace atpg {

// compiled behaviour of one library cell; variables are the pin indices,
// then the state variable (pins.size()) and its complement (pins.size() + 1)
struct CellModel {
    const LibCell *lib = nullptr;
    int pins = 0;
    std::vector<Expr> outputs;  // by pin index, empty for inputs
    Expr clocked_on, next_state, clear, preset;
    int clear_preset = 2;
    Expr enable, data;
    int var_inverted_from_si = -1;  // scan flops: 1 when the state variable holds the complement of SI
    int pin_d = -1, pin_si = -1, pin_se = -1, pin_clock = -1;
    bool is_scan = false;
    bool plain_scan = false;
};

enum GateKind : uint8_t { G_COMB, G_FFVAR, G_LATCH, G_NEXT };

struct Gate {
    GateKind kind;
    uint8_t phase;  // 0 low, 1 high, 2 edge
    int cell;
    int out;
    int expr_pin;  // output pin for G_COMB
    int first;     // first input slot in Model::slots
    int count;
};

struct Model {
    Netlist *netlist = nullptr;
    std::vector<CellModel> cell_models;  // by library cell
    std::vector<int> model_of;           // by flat cell

    int nodes = 0;
    std::vector<int> node_low, node_high;  // by net
    std::vector<int> slots;                // gate inputs: node ids, -1 for X
    std::vector<int> slot_pin;             // library pin of each slot, -1 for internal
    std::vector<Gate> gates;               // in evaluation order
    std::vector<int> node_driver;          // gate that writes each node, -1 for sources
    std::vector<std::vector<int>> fanout;  // gates that read each node

    std::vector<int> const_nodes;          // node of constant 0, of 1
    int x_node = -1;
    std::vector<int> clock_low, clock_high;  // per clock port, node ids of the two phases
    std::vector<int> port_node;              // by port: source node of an input, low node of an output
    std::vector<int> port_node_high;         // input ports that differ by phase (clocks)
    std::vector<char> is_clock_port;

    // sequential elements
    std::vector<int> ff_cells;    // flat cell of every flop
    std::vector<int> ff_state;    // source node of the state variable before the edge
    std::vector<int> ff_next;     // node of the state variable after the edge
    std::vector<int> ff_of_cell;  // by flat cell, -1 if not a flop
    std::vector<int> x_sources;   // macro outputs and other unknown nodes
    std::vector<int> x_source_cell;

    // per flat cell: gates that read each pin, for pin faults
    std::vector<std::vector<std::pair<int, int>>> pin_readers;  // index cell_pin_base[cell] + pin -> (gate, slot)
    std::vector<int> cell_pin_base;

    std::vector<std::vector<int>> net_loads;  // (cell << 10 | pin) loads of each net
    std::vector<int> net_driver;              // cell << 10 | pin, or -2 - port for an input port, -1 none
    std::vector<std::vector<int>> net_ports;  // output ports on each net

    void build(Netlist &netlist, const std::vector<std::string> &clocks);
};

Word compute_gate(const Model &model, const Gate &gate, Word *inputs);

}  // namespace atpg
