#include <algorithm>

#include "engine.hpp"

namespace atpg {

void Engine::simulate(std::vector<Word> &values) const {
    Word inputs[64];
    for (const Gate &gate : model.gates) {
        for (int s = 0; s < gate.count; s++) {
            int node = model.slots[gate.first + s];
            inputs[s] = node < 0 ? word_x() : values[node];
        }
        values[gate.out] = compute_gate(model, gate, inputs);
    }
}

// sources of a test-mode cycle: held pins, clocks by phase, constants; the rest X
static void base_sources(const Engine &engine, std::vector<Word> &values, int scan_enable) {
    const Model &model = engine.model;
    std::fill(values.begin(), values.end(), word_x());
    values[model.const_nodes[0]] = word_const(0);
    values[model.const_nodes[1]] = word_const(1);
    for (size_t p = 0; p < engine.netlist.ports.size(); p++) {
        if (!engine.netlist.ports[p].input) continue;
        switch (engine.role[p]) {
            case ROLE_CLOCK:
                values[model.port_node[p]] = word_const(0);
                values[model.port_node_high[p]] = word_const(1);
                break;
            case ROLE_HOLD: values[model.port_node[p]] = word_const(engine.hold_value[p]); break;
            case ROLE_SCAN_ENABLE:
                if (scan_enable >= 0) values[model.port_node[p]] = word_const(scan_enable);
                break;
            default: break;
        }
    }
}

void Engine::classify_static() {
    // values held for the whole test; everything else unknown
    held.assign(model.nodes, word_x());
    base_sources(*this, held, -1);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (role[p] == ROLE_CLOCK) held[model.port_node[p]] = held[model.port_node_high[p]] = word_x();
    simulate(held);
    auto known = [&](int node) { return node >= 0 && (held[node].one & 1 || held[node].zero & 1); };
    auto value = [&](int node) { return held[node].one & 1 ? 1 : 0; };

    // observability: structural (any path) and under the held values
    std::vector<char> reach(model.nodes, 0), open(model.nodes, 0);
    std::vector<char> port_reach(model.nodes, 0);
    for (size_t p = 0; p < netlist.ports.size(); p++) {
        if (netlist.ports[p].input) continue;
        int node = model.port_node[p];
        if (node >= 0) reach[node] = open[node] = 1;
    }
    // a slot is blocked when the gate's output, with the other slots at their held values, is the same known value for both values of the slot
    auto blocked = [&](int g, int s) {
        const Gate &gate = model.gates[g];
        Word inputs[64];
        for (int i = 0; i < gate.count; i++) {
            int node = model.slots[gate.first + i];
            inputs[i] = node < 0 ? word_x() : held[node];
        }
        int pin = model.slot_pin[gate.first + s];
        for (int i = 0; i < gate.count; i++)
            if (i == s || (pin >= 0 && model.slot_pin[gate.first + i] == pin)) inputs[i] = word_const(0);
        Word zero = compute_gate(model, gate, inputs);
        for (int i = 0; i < gate.count; i++)
            if (i == s || (pin >= 0 && model.slot_pin[gate.first + i] == pin)) inputs[i] = word_const(1);
        Word one = compute_gate(model, gate, inputs);
        return w_same(zero, one) && ((zero.one | zero.zero) & 1);
    };
    std::vector<char> slot_open(model.slots.size(), 0), slot_reach(model.slots.size(), 0);
    std::vector<char> state_reach(model.ff_cells.size(), 0), state_open(model.ff_cells.size(), 0);
    std::vector<int> ff_of_next(model.nodes, -1), ff_of_state(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) {
        ff_of_next[model.ff_next[f]] = (int)f;
        ff_of_state[model.ff_state[f]] = (int)f;
    }
    for (int pass = 0; pass < 4; pass++) {
        for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
            const Gate &gate = model.gates[g];
            bool out_reach, out_open;
            if (gate.kind == G_NEXT) {
                int f = ff_of_next[gate.out];
                bool scan = scan_cell_of[f] >= 0;
                out_reach = scan || state_reach[f];
                out_open = scan || state_open[f];
            } else {
                out_reach = reach[gate.out];
                out_open = open[gate.out];
            }
            if (!out_reach) continue;
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                slot_reach[gate.first + s] = 1;
                if (node >= 0) reach[node] = 1;
                if (out_open && !slot_open[gate.first + s] && !blocked(g, s)) {
                    slot_open[gate.first + s] = 1;
                    if (node >= 0) open[node] = 1;
                }
            }
        }
        for (size_t f = 0; f < model.ff_cells.size(); f++) {
            int state = model.ff_state[f];
            state_reach[f] = state_reach[f] || reach[state];
            state_open[f] = state_open[f] || open[state];
        }
        // a macro's inputs reach its outputs through its words
        for (size_t x = 0; x < model.x_sources.size(); x++) {
            int node = model.x_sources[x];
            if (!reach[node] && !open[node]) continue;
            const Cell &cell = netlist.cells[model.x_source_cell[x]];
            for (size_t pin = 0; pin < cell.nets.size(); pin++) {
                int net = cell.nets[pin];
                if (net < 0 || cell.lib->pins[pin].direction != DIR_INPUT) continue;
                reach[model.node_low[net]] |= reach[node];
                open[model.node_low[net]] |= open[node];
            }
        }
    }

    int counts[8] = {0};
    for (int r : representatives) {
        Fault &fault = faults[r];
        std::vector<int> nodes;
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        int net = fault.cell < 0 ? netlist.ports[fault.pin].net : netlist.cells[fault.cell].nets[fault.pin];
        bool any_reach = false, any_open = false;
        if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
            any_reach = any_open = true;
        } else if (is_input) {
            const Cell &cell = netlist.cells[fault.cell];
            if (cell.lib->kind == CELL_MACRO) {
                for (size_t x = 0; x < model.x_sources.size(); x++)
                    if (model.x_source_cell[x] == fault.cell) {
                        any_reach |= reach[model.x_sources[x]] != 0;
                        any_open |= open[model.x_sources[x]] != 0;
                    }
            }
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
                int slot = model.gates[reader.first].first + reader.second;
                any_reach |= slot_reach[slot] != 0;
                any_open |= slot_open[slot] != 0;
            }
        } else {
            for (int node : fault_nodes(fault)) {
                any_reach |= reach[node] != 0;
                any_open |= open[node] != 0;
            }
        }
        bool tied = false;
        if (net >= 0) {
            int node = model.node_low[net];
            int high = model.node_high[net];
            if (known(node) && value(node) == fault.stuck && known(high) && value(high) == fault.stuck) tied = true;
        }
        if (tied) fault.cls = TI;
        else if (!any_reach) fault.cls = UU;
        else if (!any_open) fault.cls = BL;
        else fault.cls = UD;
        counts[fault.cls]++;
    }
    say("held values: %d TI, %d UU, %d BL of the collapsed faults\n", counts[TI], counts[UU], counts[BL]);
}

void Engine::analyse_shift() {
    // values in shift with the held pins, scan_en 1 and the resets inactive
    shift_values.assign(model.nodes, word_x());
    base_sources(*this, shift_values, 1);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (role[p] == ROLE_RESET) shift_values[model.port_node[p]] = word_const(1);
    simulate(shift_values);

    // chains whose shifting a node can disturb
    chain_mask.assign(model.nodes, 0);
    se_cone.assign(model.nodes, 0);
    std::vector<int> ff_of_next(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_next[model.ff_next[f]] = (int)f;
    std::vector<uint64_t> latch_mask(netlist.cells.size(), 0);
    for (size_t c = 0; c < chains.size(); c++)
        for (int latch : chains[c].latches) latch_mask[latch] |= 1ull << c;
    for (size_t c = 0; c < chains.size(); c++) chain_mask[model.port_node[chains[c].scan_out_port]] |= 1ull << c;
    // registers off the chains pass a disturbance on to the chains that read
    // them, so the pass repeats until the masks settle
    for (int pass = 0; pass < 8; pass++) {
        bool changed = false;
        for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
            const Gate &gate = model.gates[g];
            const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
            const LibCell &lib = *netlist.cells[gate.cell].lib;
            uint64_t mask = 0;
            bool scan_next = false;
            if (gate.kind == G_NEXT) {
                int f = ff_of_next[gate.out];
                if (chain_of_ff[f] < 0) {
                    mask = chain_mask[model.ff_state[f]];
                    if (!mask) continue;
                } else {
                    mask = 1ull << chain_of_ff[f];
                    scan_next = true;
                }
            } else {
                mask = chain_mask[gate.out] | latch_mask[gate.cell];
            }
            bool gate_se = se_cone[gate.out] != 0;
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                if (node < 0) continue;
                int pin = model.slot_pin[gate.first + s];
                // the data pin of a scan flop and the functional enable of a clock gate do not act while shifting
                if (scan_next && pin == cm.pin_d) continue;
                if (lib.kind == CELL_ICG && pin >= 0 && lib.pins[pin].name != "SE" && pin != cm.pin_clock) continue;
                if ((chain_mask[node] | mask) != chain_mask[node]) changed = true;
                chain_mask[node] |= mask;
                bool se_pin = pin >= 0 && pin == cm.pin_se && (lib.kind == CELL_ICG || scan_next);
                if (se_pin || gate_se) se_cone[node] = 1;
            }
        }
        if (!changed) break;
    }

    varying_node.assign(model.nodes, 0);
    for (size_t net = 2; net < netlist.net_names.size(); net++)
        if (model.node_high[net] != model.node_low[net]) varying_node[model.node_low[net]] = varying_node[model.node_high[net]] = 1;

    // a fault disturbs the shift unless its site holds the stuck value throughout
    shift_relevant.assign(faults.size(), 0);
    int count = 0;
    for (int r : representatives) {
        Fault &fault = faults[r];
        if (fault.cls != UD) continue;
        uint64_t mask = 0;
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
            if (role[fault.pin] == ROLE_SCAN_OUT) mask = chain_mask[model.port_node[fault.pin]];
        } else if (is_input) {
            const Cell &cell = netlist.cells[fault.cell];
            const CellModel &cm = model.cell_models[model.model_of[fault.cell]];
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
                const Gate &gate = model.gates[reader.first];
                if (gate.kind == G_NEXT) {
                    int f = model.ff_of_cell[fault.cell];
                    if (chain_of_ff[f] >= 0 && fault.pin != cm.pin_d) mask |= 1ull << chain_of_ff[f];
                } else if (!(cell.lib->kind == CELL_ICG && cell.lib->pins[fault.pin].name != "SE" && fault.pin != cm.pin_clock)) {
                    mask |= chain_mask[gate.out];
                }
            }
            for (size_t c = 0; c < chains.size(); c++)
                for (int latch : chains[c].latches)
                    if (latch == fault.cell) mask |= 1ull << c;
        } else {
            for (int node : fault_nodes(fault)) mask |= chain_mask[node];
        }
        if (!mask) continue;
        int net = fault.cell < 0 ? netlist.ports[fault.pin].net : netlist.cells[fault.cell].nets[fault.pin];
        bool quiet = false;
        if (net >= 0) {
            Word low = shift_values[model.node_low[net]], high = shift_values[model.node_high[net]];
            Word stuck = word_const(fault.stuck);
            quiet = w_same(low, stuck) && w_same(high, stuck);
        }
        if (quiet) continue;
        shift_relevant[r] = 1;
        count++;
    }
    say("shift: %d collapsed faults can disturb the chains\n", count);
}

}  // namespace atpg
