#include <algorithm>
#include <deque>

#include "model.hpp"

namespace atpg {

namespace {

Expr compile(const std::string &text, const LibCell &lib, const std::string &var1, const std::string &var2) {
    std::map<std::string, int> variables;
    int pins = (int)lib.pins.size();
    for (int i = 0; i < pins; i++) variables[lib.pins[i].name] = i;
    if (!var1.empty()) variables[var1] = pins;
    if (!var2.empty()) variables[var2] = pins + 1;
    Expr parsed;
    try {
        parsed = parse_function(text, variables);
    } catch (Error &error) {
        throw Error(lib.name + ": " + error.what());
    }
    Expr expr;
    for (int op : parsed.code) {
        if (op == pins + 1) {
            expr.code.push_back(pins);
            expr.code.push_back(OP_NOT);
        } else {
            expr.code.push_back(op);
        }
    }
    return expr;
}

CellModel make_model(const LibCell &lib) {
    CellModel model;
    model.lib = &lib;
    model.pins = (int)lib.pins.size();
    model.outputs.resize(lib.pins.size());
    std::string var1 = lib.var1, var2 = lib.var2;
    if (lib.kind == CELL_ICG) {
        if (lib.internal_pins.empty() || lib.gate_clock.empty() || lib.gate_out.empty() || lib.gate_enables.empty())
            throw Error(lib.name + ": clock gate without its clock, enable, output or state pin");
        if (lib.gating.rfind("latch_posedge", 0) != 0)
            throw Error(lib.name + ": clock gate type " + lib.gating + " is not modelled");
        var1 = lib.internal_pins[0];
        var2.clear();
        model.enable = compile("!" + lib.gate_clock, lib, var1, var2);
        std::string data;
        for (auto &pin : lib.gate_enables) data += (data.empty() ? "" : " + ") + pin;
        model.data = compile(data, lib, var1, var2);
        model.pin_clock = lib.find(lib.gate_clock);
        for (int i = 0; i < model.pins; i++)
            if (lib.pins[i].name == "SE") model.pin_se = i;
    }
    if (lib.kind == CELL_LATCH) {
        if (lib.enable.empty() || lib.data_in.empty()) throw Error(lib.name + ": latch without enable or data");
        model.enable = compile(lib.enable, lib, var1, var2);
        model.data = compile(lib.data_in, lib, var1, var2);
        model.pin_clock = lib.find("CLK");
        model.pin_d = lib.find("D");
    }
    if (lib.kind == CELL_FF) {
        if (lib.clocked_on.empty() || lib.next_state.empty()) throw Error(lib.name + ": flop without clock or next state");
        model.clocked_on = compile(lib.clocked_on, lib, var1, var2);
        if (model.clocked_on.code.size() != 1 || model.clocked_on.code[0] < 0)
            throw Error(lib.name + ": only flops clocked on the rising edge of one pin are modelled");
        model.pin_clock = model.clocked_on.code[0];
        model.next_state = compile(lib.next_state, lib, var1, var2);
        if (!lib.clear.empty()) model.clear = compile(lib.clear, lib, var1, var2);
        if (!lib.preset.empty()) model.preset = compile(lib.preset, lib, var1, var2);
        model.clear_preset = lib.clear_preset_var1 == 'L' ? 0 : lib.clear_preset_var1 == 'H' ? 1 : 2;
        model.pin_d = lib.find("D");
        model.pin_si = lib.find("SI");
        model.pin_se = lib.find("SE");
        if (model.pin_si >= 0 && model.pin_se >= 0) {
            std::vector<int> values(model.pins + 1, 2);
            values[model.pin_se] = 1;
            values[model.pin_si] = 0;
            int low = eval_scalar(model.next_state, values);
            values[model.pin_si] = 1;
            int high = eval_scalar(model.next_state, values);
            if (low == 0 && high == 1) model.var_inverted_from_si = 0;
            else if (low == 1 && high == 0) model.var_inverted_from_si = 1;
            else throw Error(lib.name + ": SE does not select SI");
            model.is_scan = true;
            // the fast path of a plain scan flop needs next_state to be the multiplexer exactly
            bool plain = lib.clear.empty() && lib.preset.empty() && model.pin_d >= 0;
            for (int combo = 0; plain && combo < 8; combo++) {
                std::vector<int> values(model.pins + 1, 0);
                values[model.pin_d] = combo & 1;
                values[model.pin_si] = combo >> 1 & 1;
                values[model.pin_se] = combo >> 2 & 1;
                int selected = (combo >> 2 & 1) ? (combo >> 1 & 1) : (combo & 1);
                if (eval_scalar(model.next_state, values) != (selected ^ model.var_inverted_from_si)) plain = false;
            }
            if (model.clocked_on.code.size() != 1 || model.clocked_on.code[0] != model.pin_clock) plain = false;
            model.plain_scan = plain;
        }
    }
    for (int i = 0; i < model.pins; i++) {
        const LibPin &pin = lib.pins[i];
        if (pin.direction != DIR_OUTPUT) continue;
        if (lib.kind == CELL_MACRO) continue;
        if (pin.function.empty()) throw Error(lib.name + ": output " + pin.name + " has no function");
        model.outputs[i] = compile(pin.function, lib, var1, var2);
    }
    if (model.pins > 30 && lib.kind != CELL_MACRO) throw Error(lib.name + ": too many pins");
    return model;
}

}  // namespace

void Model::build(Netlist &flat, const std::vector<std::string> &clocks) {
    netlist = &flat;
    int net_count = (int)flat.net_names.size();

    // cell models
    std::map<const LibCell *, int> index;
    model_of.resize(flat.cells.size());
    for (size_t c = 0; c < flat.cells.size(); c++) {
        const LibCell *lib = flat.cells[c].lib;
        auto it = index.find(lib);
        if (it == index.end()) {
            it = index.emplace(lib, (int)cell_models.size()).first;
            cell_models.push_back(make_model(*lib));
        }
        model_of[c] = it->second;
    }

    // connectivity
    net_loads.assign(net_count, {});
    net_driver.assign(net_count, -1);
    net_ports.assign(net_count, {});
    for (size_t p = 0; p < flat.ports.size(); p++) {
        const Port &port = flat.ports[p];
        if (port.input) net_driver[port.net] = -2 - (int)p;
        else net_ports[port.net].push_back((int)p);
    }
    for (size_t c = 0; c < flat.cells.size(); c++) {
        const Cell &cell = flat.cells[c];
        for (size_t pin = 0; pin < cell.nets.size(); pin++) {
            int net = cell.nets[pin];
            if (net < 0) continue;
            int key = (int)(c << 10 | pin);
            if (pin > 1023) throw Error(cell.path + ": more than 1024 pins");
            if (cell.lib->pins[pin].direction == DIR_OUTPUT) {
                if (net <= NET_ONE) throw Error(cell.path + ": output " + cell.lib->pins[pin].name + " tied to a constant");
                if (net_driver[net] != -1)
                    throw Error("net " + flat.net_names[net] + " has two drivers (" + cell.path + ")");
                net_driver[net] = key;
            } else {
                net_loads[net].push_back(key);
            }
        }
    }

    // clocks and the nets that differ between the two phases of a cycle
    is_clock_port.assign(flat.ports.size(), 0);
    std::vector<char> varying(net_count, 0);
    std::deque<int> queue;
    for (auto &name : clocks) {
        bool found = false;
        for (size_t p = 0; p < flat.ports.size(); p++) {
            if (flat.ports[p].name == name && flat.ports[p].input) {
                is_clock_port[p] = 1;
                varying[flat.ports[p].net] = 1;
                queue.push_back(flat.ports[p].net);
                found = true;
            }
        }
        if (!found) throw Error("no input port " + name + " for a clock");
    }
    while (!queue.empty()) {
        int net = queue.front();
        queue.pop_front();
        for (int key : net_loads[net]) {
            const Cell &cell = flat.cells[key >> 10];
            CellKind kind = cell.lib->kind;
            if (kind == CELL_FF || kind == CELL_MACRO) continue;
            for (size_t pin = 0; pin < cell.nets.size(); pin++) {
                int out = cell.nets[pin];
                if (out < 0 || cell.lib->pins[pin].direction != DIR_OUTPUT || varying[out]) continue;
                varying[out] = 1;
                queue.push_back(out);
            }
        }
    }

    // nodes
    nodes = 0;
    auto new_node = [&]() { return nodes++; };
    const_nodes = {new_node(), new_node()};
    x_node = new_node();
    node_low.assign(net_count, -1);
    node_high.assign(net_count, -1);
    node_low[NET_ZERO] = node_high[NET_ZERO] = const_nodes[0];
    node_low[NET_ONE] = node_high[NET_ONE] = const_nodes[1];
    port_node.assign(flat.ports.size(), -1);
    port_node_high.assign(flat.ports.size(), -1);
    for (int net = 2; net < net_count; net++) {
        node_low[net] = new_node();
        node_high[net] = varying[net] ? new_node() : node_low[net];
    }
    for (size_t p = 0; p < flat.ports.size(); p++) {
        port_node[p] = node_low[flat.ports[p].net];
        port_node_high[p] = node_high[flat.ports[p].net];
        if (is_clock_port[p]) {
            clock_low.push_back(port_node[p]);
            clock_high.push_back(port_node_high[p]);
        }
    }

    // gates
    cell_pin_base.assign(flat.cells.size() + 1, 0);
    for (size_t c = 0; c < flat.cells.size(); c++)
        cell_pin_base[c + 1] = cell_pin_base[c] + (int)flat.cells[c].nets.size();
    ff_of_cell.assign(flat.cells.size(), -1);
    std::vector<Gate> raw;
    auto add_gate = [&](GateKind kind, int phase, int cell, int out, int expr_pin, const std::vector<int> &inputs,
                        const std::vector<int> &pins) {
        Gate gate{kind, (uint8_t)phase, cell, out, expr_pin, (int)slots.size(), (int)inputs.size()};
        slots.insert(slots.end(), inputs.begin(), inputs.end());
        slot_pin.insert(slot_pin.end(), pins.begin(), pins.end());
        raw.push_back(gate);
    };
    for (size_t c = 0; c < flat.cells.size(); c++) {
        const Cell &cell = flat.cells[c];
        const CellModel &cm = cell_models[model_of[c]];
        CellKind kind = cell.lib->kind;
        int pins = cm.pins;
        std::vector<int> low(pins), high(pins), pin_ids(pins);
        bool any_varying = false;
        for (int i = 0; i < pins; i++) {
            int net = cell.nets[i];
            bool input = cell.lib->pins[i].direction == DIR_INPUT;
            low[i] = input && net >= 0 ? node_low[net] : -1;
            high[i] = input && net >= 0 ? node_high[net] : -1;
            pin_ids[i] = input ? i : -1;
            if (input && net >= 0 && varying[net]) any_varying = true;
        }
        auto with = [](std::vector<int> list, int extra) {
            list.push_back(extra);
            return list;
        };
        // slots only for the pins that an expression reads, so that a flop's
        // outputs do not depend on its data pins
        auto only = [&](std::vector<int> list, std::initializer_list<const Expr *> exprs) {
            std::vector<char> used(list.size(), 0);
            for (const Expr *expr : exprs)
                for (int op : expr->code)
                    if (op >= 0 && op < (int)list.size()) used[op] = 1;
            for (size_t i = 0; i < list.size(); i++)
                if (!used[i]) list[i] = -1;
            return list;
        };
        if (kind == CELL_MACRO) {
            for (int i = 0; i < pins; i++) {
                int net = cell.nets[i];
                if (net < 0 || cell.lib->pins[i].direction != DIR_OUTPUT) continue;
                x_sources.push_back(node_low[net]);
                x_source_cell.push_back((int)c);
            }
            continue;
        }
        if (kind == CELL_COMB) {
            for (int i = 0; i < pins; i++) {
                int net = cell.nets[i];
                if (net < 0 || cell.lib->pins[i].direction != DIR_OUTPUT) continue;
                const Expr *f = &cm.outputs[i];
                add_gate(G_COMB, 0, (int)c, node_low[net], i, only(low, {f}), only(pin_ids, {f}));
                if (varying[net]) add_gate(G_COMB, 1, (int)c, node_high[net], i, only(high, {f}), only(pin_ids, {f}));
            }
            continue;
        }
        if (kind == CELL_LATCH || kind == CELL_ICG) {
            int var_low = new_node();
            int var_high = any_varying ? new_node() : var_low;
            const Expr *e = &cm.enable, *d = &cm.data;
            add_gate(G_LATCH, 0, (int)c, var_low, -1, with(only(low, {e, d}), x_node), with(only(pin_ids, {e, d}), -1));
            if (any_varying)
                add_gate(G_LATCH, 1, (int)c, var_high, -1, with(only(high, {e, d}), var_low), with(only(pin_ids, {e, d}), -1));
            for (int i = 0; i < pins; i++) {
                int net = cell.nets[i];
                if (net < 0 || cell.lib->pins[i].direction != DIR_OUTPUT) continue;
                const Expr *f = &cm.outputs[i];
                add_gate(G_COMB, 0, (int)c, node_low[net], i, with(only(low, {f}), var_low), with(only(pin_ids, {f}), -1));
                if (varying[net])
                    add_gate(G_COMB, 1, (int)c, node_high[net], i, with(only(high, {f}), var_high), with(only(pin_ids, {f}), -1));
            }
            continue;
        }
        if (kind == CELL_FF) {
            int state = new_node();
            int var_low = new_node();
            int next = new_node();
            ff_of_cell[c] = (int)ff_cells.size();
            ff_cells.push_back((int)c);
            ff_state.push_back(state);
            ff_next.push_back(next);
            const Expr *clear = &cm.clear, *preset = &cm.preset;
            add_gate(G_FFVAR, 0, (int)c, var_low, -1, with(only(low, {clear, preset}), state),
                     with(only(pin_ids, {clear, preset}), -1));
            for (int i = 0; i < pins; i++) {
                int net = cell.nets[i];
                if (net < 0 || cell.lib->pins[i].direction != DIR_OUTPUT) continue;
                const Expr *f = &cm.outputs[i];
                add_gate(G_COMB, 0, (int)c, node_low[net], i, with(only(low, {f}), var_low), with(only(pin_ids, {f}), -1));
            }
            std::vector<int> both = low, both_pins = pin_ids;
            both.insert(both.end(), high.begin(), high.end());
            both_pins.insert(both_pins.end(), pin_ids.begin(), pin_ids.end());
            add_gate(G_NEXT, 2, (int)c, next, -1, with(both, var_low), with(both_pins, -1));
            continue;
        }
        throw Error(cell.path + ": cell kind of " + cell.lib->name + " is not modelled");
    }

    // order: every gate after the gates that write its inputs
    std::vector<int> writer(nodes, -1);
    for (size_t g = 0; g < raw.size(); g++) {
        if (writer[raw[g].out] != -1) throw Error("node written twice");
        writer[raw[g].out] = (int)g;
    }
    std::vector<int> pending(raw.size(), 0);
    std::vector<std::vector<int>> readers(nodes);
    for (size_t g = 0; g < raw.size(); g++) {
        for (int s = raw[g].first; s < raw[g].first + raw[g].count; s++) {
            int node = slots[s];
            if (node < 0 || writer[node] < 0) continue;
            readers[node].push_back((int)g);
            pending[g]++;
        }
    }
    std::vector<int> order;
    order.reserve(raw.size());
    for (size_t g = 0; g < raw.size(); g++)
        if (!pending[g]) order.push_back((int)g);
    for (size_t i = 0; i < order.size(); i++) {
        int g = order[i];
        for (int reader : readers[raw[g].out])
            if (--pending[reader] == 0) order.push_back(reader);
    }
    if (order.size() != raw.size()) {
        // walk back through unordered gates until one repeats
        int g = 0;
        while (!pending[g]) g++;
        std::vector<int> seen(raw.size(), -1);
        std::vector<int> walk;
        while (seen[g] < 0) {
            seen[g] = (int)walk.size();
            walk.push_back(g);
            for (int s = raw[g].first; s < raw[g].first + raw[g].count; s++) {
                int node = slots[s];
                if (node >= 0 && writer[node] >= 0 && pending[writer[node]]) {
                    g = writer[node];
                    break;
                }
            }
        }
        std::string loop;
        for (size_t i = seen[g]; i < walk.size(); i++) loop += " " + flat.cells[raw[walk[i]].cell].path;
        throw Error("combinational loop through" + loop);
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return raw[a].phase < raw[b].phase; });
    // a stable sort by phase keeps the order valid, since no gate reads a later phase
    gates.clear();
    std::vector<int> position(raw.size());
    for (size_t i = 0; i < order.size(); i++) {
        gates.push_back(raw[order[i]]);
        position[order[i]] = (int)i;
    }
    node_driver.assign(nodes, -1);
    fanout.assign(nodes, {});
    for (size_t g = 0; g < gates.size(); g++) {
        node_driver[gates[g].out] = (int)g;
        for (int s = gates[g].first; s < gates[g].first + gates[g].count; s++)
            if (slots[s] >= 0) fanout[slots[s]].push_back((int)g);
    }
    for (auto &list : fanout) {
        std::sort(list.begin(), list.end());
        list.erase(std::unique(list.begin(), list.end()), list.end());
    }
    pin_readers.assign(cell_pin_base.back(), {});
    for (size_t g = 0; g < gates.size(); g++) {
        for (int s = gates[g].first; s < gates[g].first + gates[g].count; s++) {
            int pin = slot_pin[s];
            if (pin < 0) continue;
            pin_readers[cell_pin_base[gates[g].cell] + pin].push_back({(int)g, s - gates[g].first});
        }
    }
}

namespace {

inline Word async_apply(const CellModel &cm, const Word *pins, Word var) {
    if (cm.clear.empty() && cm.preset.empty()) return var;
    Word clear = cm.clear.empty() ? word_const(0) : eval_word(cm.clear, pins);
    Word preset = cm.preset.empty() ? word_const(0) : eval_word(cm.preset, pins);
    uint64_t c0 = ~clear.one, c1 = ~clear.zero, p0 = ~preset.one, p1 = ~preset.zero;
    uint64_t both1 = cm.clear_preset == 1 ? ~0ull : cm.clear_preset == 0 ? 0 : ~0ull;
    uint64_t both0 = cm.clear_preset == 0 ? ~0ull : cm.clear_preset == 1 ? 0 : ~0ull;
    uint64_t can1 = (c0 & p0 & ~var.zero) | (c0 & p1) | (c1 & p1 & both1);
    uint64_t can0 = (c0 & p0 & ~var.one) | (c1 & p0) | (c1 & p1 & both0);
    return Word{~can0, ~can1};
}

}  // namespace

Word compute_gate(const Model &model, const Gate &gate, Word *inputs) {
    const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
    switch (gate.kind) {
        case G_COMB: return eval_word(cm.outputs[gate.expr_pin], inputs);
        case G_FFVAR: return async_apply(cm, inputs, inputs[cm.pins]);
        case G_LATCH: return w_mux(eval_word(cm.enable, inputs), eval_word(cm.data, inputs), inputs[cm.pins]);
        case G_NEXT: {
            int k = cm.pins;
            if (cm.plain_scan) {
                // a scan flop without set or reset, checked against its liberty function at build
                Word data = w_mux(inputs[cm.pin_se], inputs[cm.pin_si], inputs[cm.pin_d]);
                if (cm.var_inverted_from_si) data = w_not(data);
                Word var = inputs[2 * k];
                Word clock_low = inputs[cm.pin_clock], clock_high = inputs[k + cm.pin_clock];
                uint64_t rise_possible = ~clock_low.one & ~clock_high.zero;
                uint64_t stay_possible = ~clock_low.zero | ~clock_high.one;
                // an edge that may or may not come leaves X even where the data equals the state,
                // because the kit's flop model turns any later data change under that clock into X
                uint64_t both = rise_possible & stay_possible;
                uint64_t can1 = (rise_possible & ~data.zero) | (stay_possible & ~var.zero) | both;
                uint64_t can0 = (rise_possible & ~data.one) | (stay_possible & ~var.one) | both;
                return Word{~can0, ~can1};
            }
            Word *low = inputs;
            Word *high = inputs + k;
            Word var = inputs[2 * k];
            // the low pins are followed by the state variable for next_state
            Word saved = low[k];
            low[k] = var;
            Word next = eval_word(cm.next_state, low);
            Word clock_low = eval_word(cm.clocked_on, low);
            low[k] = saved;
            Word clock_high = eval_word(cm.clocked_on, high);
            uint64_t rise_possible = ~clock_low.one & ~clock_high.zero;
            uint64_t stay_possible = ~clock_low.zero | ~clock_high.one;
            uint64_t both = rise_possible & stay_possible;
            uint64_t can1 = (rise_possible & ~next.zero) | (stay_possible & ~var.zero) | both;
            uint64_t can0 = (rise_possible & ~next.one) | (stay_possible & ~var.one) | both;
            Word captured{~can0, ~can1};
            Word saved_high = high[k];
            high[k] = captured;
            Word result = async_apply(cm, high, captured);
            high[k] = saved_high;
            return result;
        }
    }
    return word_x();
}

}  // namespace atpg
