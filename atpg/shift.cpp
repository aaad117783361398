#include <algorithm>
#include <atomic>
#include <chrono>
#include <thread>
#include <unordered_set>

#include "engine.hpp"

namespace atpg {

namespace {

inline Word force_bits(Word value, uint64_t mask, int stuck) {
    if (stuck) return Word{value.one | mask, value.zero & ~mask};
    return Word{value.one & ~mask, value.zero | mask};
}

inline int scalar(Word w) { return (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2; }

inline Word lane_word(uint64_t ones, uint64_t known) { return Word{ones & known, ~ones & known}; }

}  // namespace

// one scan window of a pattern: load, captures, unload; the gates of a list
// are copied into a dense local frame, which keeps the loop in the cache
struct ShiftFrame {
    struct LocalGate {
        int gate, out, first;
        const std::vector<Injection> *inject;
    };
    std::vector<int> local;
    int count = 0;
    std::vector<LocalGate> gates;
    std::vector<int> slots;
    std::vector<int> flops, state_id, next_id;  // flops simulated here
    std::vector<int> boundary, boundary_id;     // flops taken from the fault-free record
    std::vector<int> latch_prev, latch_final, latch_cell;
    std::vector<std::pair<int, Word>> fixed_shift, fixed_capture;
    std::vector<int> in_id, out_id;
    std::vector<std::pair<int, int>> input_ids;  // local id, input column
    std::vector<std::pair<int, int>> reset_ids;  // local id, input column

    int id(int node) {
        if (node < 0) return -1;
        if (local[node] < 0) local[node] = count++;
        return local[node];
    }
};

struct ShiftWindow {
    int captures = 0;
    const Pattern *load = nullptr, *next = nullptr;
    int L = 0;
    int cycles() const { return 2 * L + captures; }
};

void Engine::build_frame(ShiftFrame &frame, const std::vector<int> &gate_list,
                         const std::vector<std::vector<Injection>> *gate_inject) const {
    frame.local.assign(model.nodes, -1);
    frame.count = 0;
    std::vector<int> ff_of_next(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_next[model.ff_next[f]] = (int)f;
    std::vector<int> latch_low(netlist.cells.size(), -1), latch_high(netlist.cells.size(), -1);
    for (int g : gate_list) {
        const Gate &gate = model.gates[g];
        ShiftFrame::LocalGate entry{g, 0, (int)frame.slots.size(), nullptr};
        for (int s = 0; s < gate.count; s++) {
            int node = model.slots[gate.first + s];
            // a latch keeps its value from the previous cycle while shifting
            if (gate.kind == G_LATCH && gate.phase == 0 && s == gate.count - 1) {
                int prev = frame.count++;
                frame.slots.push_back(prev);
                frame.latch_prev.push_back(prev);
                frame.latch_cell.push_back(gate.cell);
                frame.latch_final.push_back(-1);
                continue;
            }
            frame.slots.push_back(frame.id(node));
        }
        entry.out = frame.id(gate.out);
        if (gate.kind == G_LATCH) (gate.phase == 0 ? latch_low : latch_high)[gate.cell] = entry.out;
        if (gate.kind == G_NEXT) {
            int f = ff_of_next[gate.out];
            frame.flops.push_back(f);
            frame.state_id.push_back(frame.id(model.ff_state[f]));
            frame.next_id.push_back(entry.out);
        }
        if (gate_inject && !(*gate_inject)[g].empty()) entry.inject = &(*gate_inject)[g];
        frame.gates.push_back(entry);
    }
    for (size_t i = 0; i < frame.latch_cell.size(); i++) {
        int cell = frame.latch_cell[i];
        frame.latch_final[i] = latch_high[cell] >= 0 ? latch_high[cell] : latch_low[cell];
    }
    std::vector<char> simulated(model.ff_cells.size(), 0);
    for (int f : frame.flops) simulated[f] = 1;
    for (size_t f = 0; f < model.ff_cells.size(); f++)
        if (!simulated[f] && frame.local[model.ff_state[f]] >= 0) {
            frame.boundary.push_back((int)f);
            frame.boundary_id.push_back(frame.local[model.ff_state[f]]);
        }
    auto fixed = [&](int node, Word value, bool shift, bool capture) {
        if (node < 0 || frame.local[node] < 0) return;
        if (shift) frame.fixed_shift.push_back({frame.local[node], value});
        if (capture) frame.fixed_capture.push_back({frame.local[node], value});
    };
    fixed(model.const_nodes[0], word_const(0), true, true);
    fixed(model.const_nodes[1], word_const(1), true, true);
    for (size_t p = 0; p < netlist.ports.size(); p++) {
        if (!netlist.ports[p].input) continue;
        switch (role[p]) {
            case ROLE_CLOCK:
                fixed(model.port_node[p], word_const(0), true, true);
                fixed(model.port_node_high[p], word_const(1), true, true);
                break;
            case ROLE_HOLD: fixed(model.port_node[p], word_const(hold_value[p]), true, true); break;
            case ROLE_SCAN_ENABLE:
                fixed(model.port_node[p], word_const(1), true, false);
                fixed(model.port_node[p], word_const(0), false, true);
                break;
            case ROLE_RESET: fixed(model.port_node[p], word_const(1), true, false); break;
            default: break;
        }
    }
    frame.in_id.assign(chains.size(), -1);
    frame.out_id.assign(chains.size(), -1);
    for (size_t c = 0; c < chains.size(); c++) {
        int in = model.port_node[chains[c].scan_in_port], out = model.port_node[chains[c].scan_out_port];
        if (frame.local[in] >= 0) frame.in_id[c] = frame.local[in];
        if (frame.local[out] >= 0) frame.out_id[c] = frame.local[out];
    }
    for (size_t k = 0; k < input_columns.size(); k++) {
        int port = input_columns[k];
        int node = model.port_node[port];
        if (role[port] == ROLE_SCAN_IN || frame.local[node] < 0) continue;
        if (role[port] == ROLE_RESET) frame.reset_ids.push_back({frame.local[node], (int)k});
        else frame.input_ids.push_back({frame.local[node], (int)k});
    }
}

// runs one window; returns the lanes with a known wrong bit at scan_out in
// the unload. record, where given, receives every flop's state per cycle
// (fault-free run over the whole circuit) and expected the scan_out values
uint64_t Engine::run_frame(const ShiftFrame &frame, const ShiftWindow &window, const std::vector<uint8_t> *record,
                           int record_until, const std::vector<std::pair<int, Injection>> *sources,
                           const std::vector<std::pair<int, std::pair<uint64_t, uint64_t>>> *initial, uint64_t goal,
                           const std::vector<std::vector<int>> *expected, std::vector<uint8_t> *record_out,
                           std::vector<std::vector<int>> *outputs_out, std::vector<Word> *final_states) const {
    int L = window.L;
    int total = window.cycles();
    size_t flop_count = model.ff_cells.size();
    std::vector<int> chain_base(chains.size(), 0);
    for (size_t c = 1; c < chains.size(); c++) chain_base[c] = chain_base[c - 1] + (int)chains[c - 1].cells.size();
    std::vector<Word> values(frame.count, word_x());
    std::vector<Word> state(frame.flops.size(), word_x());
    std::vector<Word> latch(frame.latch_prev.size(), word_x());
    if (initial)
        for (auto &entry : *initial) {
            // entry.first >= 0: simulated flop index; below: latch index as -1 - i
            Word w = lane_word(entry.second.first, entry.second.second);
            if (entry.first >= 0) state[entry.first] = Word{(state[entry.first].one & ~entry.second.second) | w.one,
                                                            (state[entry.first].zero & ~entry.second.second) | w.zero};
            else {
                Word &l = latch[-1 - entry.first];
                l = Word{(l.one & ~entry.second.second) | w.one, (l.zero & ~entry.second.second) | w.zero};
            }
        }
    if (record_out) record_out->assign((size_t)(total + 1) * flop_count, 2);
    if (outputs_out) outputs_out->assign(chains.size(), std::vector<int>(total + 1, 2));
    uint64_t detected = 0;
    Word inputs[64];
    for (int t = 1; t <= total; t++) {
        bool capture = t > L && t <= L + window.captures;
        bool unload = t > L + window.captures;
        for (auto &entry : capture ? frame.fixed_capture : frame.fixed_shift) values[entry.first] = entry.second;
        const Pattern *forcing = unload ? window.next : window.load;
        for (auto &entry : frame.input_ids) {
            uint8_t v = 2;
            if (forcing && forcing->force.size() > (size_t)entry.second) v = forcing->force[entry.second];
            values[entry.first] = v > 1 ? word_x() : word_const(v);
        }
        for (auto &entry : frame.reset_ids) {
            uint8_t v = 1;
            if (capture) v = window.load->force[entry.second];
            values[entry.first] = v > 1 ? word_x() : word_const(v);
        }
        for (size_t c = 0; c < chains.size(); c++) {
            if (frame.in_id[c] < 0) continue;
            Word w = word_x();
            if (t <= L) {
                int m = (int)chains[c].cells.size();
                int position = L - t + 1;
                if (position > m) w = word_const(0);
                else {
                    uint8_t v = window.load->load[chain_base[c] + position - 1];
                    if (v <= 1) w = word_const(v ^ chains[c].cells[position - 1].in_parity);
                }
            }
            values[frame.in_id[c]] = w;
        }
        for (size_t i = 0; i < frame.flops.size(); i++) values[frame.state_id[i]] = state[i];
        for (size_t i = 0; i < frame.latch_prev.size(); i++) values[frame.latch_prev[i]] = latch[i];
        for (size_t i = 0; i < frame.boundary.size(); i++) {
            uint8_t v = record && t <= record_until ? (*record)[(size_t)t * flop_count + frame.boundary[i]] : 2;
            values[frame.boundary_id[i]] = v > 1 ? word_x() : word_const(v);
        }
        if (record_out)
            for (size_t i = 0; i < frame.flops.size(); i++)
                (*record_out)[(size_t)t * flop_count + frame.flops[i]] = (uint8_t)scalar(state[i]);
        if (sources)
            for (auto &entry : *sources) {
                int node = frame.local[entry.first];
                if (node >= 0) values[node] = force_bits(values[node], entry.second.mask, entry.second.stuck);
            }
        for (const ShiftFrame::LocalGate &entry : frame.gates) {
            const Gate &gate = model.gates[entry.gate];
            for (int s = 0; s < gate.count; s++) {
                int node = frame.slots[entry.first + s];
                inputs[s] = node < 0 ? word_x() : values[node];
            }
            if (entry.inject)
                for (auto &inj : *entry.inject)
                    if (inj.slot >= 0) inputs[inj.slot] = force_bits(inputs[inj.slot], inj.mask, inj.stuck);
            Word result = compute_gate(model, gate, inputs);
            if (entry.inject)
                for (auto &inj : *entry.inject)
                    if (inj.slot < 0) result = force_bits(result, inj.mask, inj.stuck);
            values[entry.out] = result;
        }
        for (size_t c = 0; c < chains.size(); c++) {
            if (frame.out_id[c] < 0) continue;
            Word out = values[frame.out_id[c]];
            if (outputs_out) (*outputs_out)[c][t] = scalar(out);
            if (expected && unload) {
                int k = t - L - window.captures;
                int e = (*expected)[c][t];
                if (e < 2 && k <= (int)chains[c].cells.size()) detected |= e ? out.zero : out.one;
            }
        }
        for (size_t i = 0; i < frame.flops.size(); i++) state[i] = values[frame.next_id[i]];
        for (size_t i = 0; i < frame.latch_prev.size(); i++)
            latch[i] = frame.latch_final[i] >= 0 ? values[frame.latch_final[i]] : word_x();
        if (t == L && final_states) *final_states = state;
        if (goal && (detected & goal) == goal) break;
    }
    return detected;
}

std::vector<int> Engine::frame_gates(uint64_t mask, const std::vector<int> &roots, bool with_data) const {
    std::vector<int> ff_of_next(model.nodes, -1), ff_of_state(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) {
        ff_of_next[model.ff_next[f]] = (int)f;
        ff_of_state[model.ff_state[f]] = (int)f;
    }
    std::vector<char> mark(model.gates.size(), 0);
    std::vector<int> stack(roots);
    for (size_t g = 0; g < model.gates.size(); g++) {
        const Gate &gate = model.gates[g];
        if (gate.kind == G_NEXT) {
            int f = ff_of_next[gate.out];
            mark[g] = chain_of_ff[f] >= 0 && (mask >> chain_of_ff[f] & 1);
            if (mark[g] && with_data) stack.push_back(gate.out);
        } else {
            mark[g] = (chain_mask[gate.out] & mask) != 0;
        }
    }
    for (size_t g = 0; g < model.gates.size(); g++)
        if (mark[g]) {
            const Gate &gate = model.gates[g];
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                if (node >= 0 && ff_of_state[node] >= 0 && chain_of_ff[ff_of_state[node]] < 0) stack.push_back(node);
            }
        }
    // fan-in cones, through the off-chain registers, which are simulated wherever they are read
    std::vector<char> seen(model.nodes, 0);
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (node < 0 || seen[node]) continue;
        seen[node] = 1;
        int f = ff_of_state[node];
        if (f >= 0 && chain_of_ff[f] < 0) stack.push_back(model.ff_next[f]);
        int g = model.node_driver[node];
        if (g < 0) continue;
        const Gate &gate = model.gates[g];
        if (gate.kind == G_NEXT && chain_of_ff[ff_of_next[node]] >= 0 && !mark[g]) continue;
        mark[g] = 1;
        for (int s = 0; s < gate.count; s++) stack.push_back(model.slots[gate.first + s]);
    }
    std::vector<int> list;
    for (size_t g = 0; g < mark.size(); g++)
        if (mark[g]) list.push_back((int)g);
    return list;
}

// registers off the chains whose state after any load is known: shift from
// an unknown state with every scan input and driven input unknown
void Engine::load_constants() {
    load_constant.assign(model.ff_cells.size(), 2);
    std::vector<int> roots;
    for (size_t f = 0; f < model.ff_cells.size(); f++)
        if (chain_of_ff[f] < 0) roots.push_back(model.ff_next[f]);
    if (roots.empty()) return;
    std::vector<int> list = frame_gates(0, roots, false);
    Pattern unknown;
    unknown.load.assign(scan_cells.size(), 2);
    unknown.force.assign(input_columns.size(), 2);
    ShiftWindow window;
    window.load = &unknown;
    window.L = longest;
    ShiftFrame frame;
    build_frame(frame, list, nullptr);
    std::vector<Word> states;
    run_frame(frame, window, nullptr, 0, nullptr, nullptr, 0, nullptr, nullptr, nullptr, &states);
    int known = 0;
    for (size_t i = 0; i < frame.flops.size(); i++) {
        int f = frame.flops[i];
        if (chain_of_ff[f] >= 0) continue;
        int v = scalar(states[i]);
        if (v < 2) {
            load_constant[f] = (int8_t)v;
            known++;
        }
    }
    say("load: %d registers off the chains hold a known state after every load\n", known);
    if (!known) return;

    // faults in the fan-in of those registers may change that state
    std::vector<char> in_cone(model.nodes, 0);
    for (int g : list) {
        const Gate &gate = model.gates[g];
        in_cone[gate.out] = 1;
        for (int s = 0; s < gate.count; s++)
            if (model.slots[gate.first + s] >= 0) in_cone[model.slots[gate.first + s]] = 1;
    }
    std::vector<int> targets;
    for (int r : representatives) {
        const Fault &fault = faults[r];
        if (fault.cls != UD) continue;
        bool hit = false;
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        if (fault.cell < 0 && !netlist.ports[fault.pin].input) continue;
        if (is_input) {
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin])
                hit |= std::binary_search(list.begin(), list.end(), reader.first);
        } else {
            for (int node : fault_nodes(fault)) hit |= in_cone[node] != 0;
        }
        if (hit) targets.push_back(r);
    }
    std::vector<int> ff_of_next(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_next[model.ff_next[f]] = (int)f;
    int changed = 0;
    for (size_t begin = 0; begin < targets.size(); begin += 64) {
        size_t end = std::min(targets.size(), begin + 64);
        std::vector<std::vector<Injection>> gate_inject(model.gates.size());
        std::vector<std::pair<int, Injection>> sources;
        for (size_t b = begin; b < end; b++) add_injection(faults[targets[b]], 1ull << (b - begin), gate_inject, sources);
        ShiftFrame faulty;
        build_frame(faulty, list, &gate_inject);
        run_frame(faulty, window, nullptr, 0, &sources, nullptr, 0, nullptr, nullptr, nullptr, &states);
        for (size_t b = begin; b < end; b++) {
            std::vector<std::pair<int, int>> differs;
            for (size_t i = 0; i < faulty.flops.size(); i++) {
                int f = faulty.flops[i];
                if (chain_of_ff[f] >= 0 || load_constant[f] > 1) continue;
                Word w = states[i];
                int bit = (int)(b - begin);
                int v = (w.one >> bit & 1) ? 1 : (w.zero >> bit & 1) ? 0 : 2;
                if (v != load_constant[f]) differs.push_back({f, v});
            }
            if (!differs.empty()) {
                load_override[targets[b]] = differs;
                changed++;
            }
        }
    }
    say("load: %d faults change the state of those registers after a load\n", changed);
}

void Engine::add_injection(const Fault &fault, uint64_t bit, std::vector<std::vector<Injection>> &gate_inject,
                           std::vector<std::pair<int, Injection>> &sources) const {
    if (fault.cell < 0 && !netlist.ports[fault.pin].input) return;
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    if (is_input) {
        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin])
            gate_inject[reader.first].push_back(Injection{reader.second, bit, fault.stuck});
        return;
    }
    for (int node : fault_nodes(fault)) {
        int g = model.node_driver[node];
        if (g >= 0) gate_inject[g].push_back(Injection{-1, bit, fault.stuck});
        else sources.push_back({node, Injection{-1, bit, fault.stuck}});
    }
}

// storage that a fault on a clock may stop: flops whose clock pin and latches
// whose enable the site reaches through the clock network; their power-up
// values are then enumerated, since a stopped element keeps an unknown value
std::vector<int> Engine::stopped_elements(const Fault &fault) const {
    std::vector<int> start;
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    std::vector<int> flops, latches;
    if (fault.cell < 0 && !netlist.ports[fault.pin].input) return {};
    if (is_input) {
        const CellModel &cm = model.cell_models[model.model_of[fault.cell]];
        CellKind kind = netlist.cells[fault.cell].lib->kind;
        if (fault.pin != cm.pin_clock) return {};
        if (kind == CELL_FF) flops.push_back(model.ff_of_cell[fault.cell]);
        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
            const Gate &gate = model.gates[reader.first];
            if (gate.kind == G_LATCH) latches.push_back(gate.cell);
            if (gate.kind == G_COMB) start.push_back(gate.out);
        }
    } else {
        int net = fault.cell < 0 ? netlist.ports[fault.pin].net : netlist.cells[fault.cell].nets[fault.pin];
        if (net < 0 || model.node_high[net] == model.node_low[net]) return {};
        start = fault_nodes(fault);
    }
    std::vector<int> ff_of_next(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_next[model.ff_next[f]] = (int)f;
    std::vector<int> stack(start);
    std::unordered_set<int> visited;
    while (!stack.empty() && visited.size() < 20000) {
        int node = stack.back();
        stack.pop_back();
        if (!visited.insert(node).second) continue;
        for (int g : model.fanout[node]) {
            const Gate &gate = model.gates[g];
            const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
            if (gate.kind == G_NEXT || gate.kind == G_LATCH) {
                for (int s = 0; s < gate.count; s++)
                    if (model.slots[gate.first + s] == node && model.slot_pin[gate.first + s] == cm.pin_clock) {
                        if (gate.kind == G_NEXT) flops.push_back(ff_of_next[gate.out]);
                        else latches.push_back(gate.cell);
                    }
                continue;
            }
            // only the clock network, the nets that differ between the phases
            if (gate.kind == G_COMB && varying_node[gate.out]) stack.push_back(gate.out);
        }
    }
    std::sort(latches.begin(), latches.end());
    latches.erase(std::unique(latches.begin(), latches.end()), latches.end());
    // per chain the stopped flop nearest scan_out decides that chain's stream
    std::vector<int> last(chains.size(), -1);
    std::vector<int> elements;
    for (int f : flops) {
        if (f < 0) continue;
        int c = chain_of_ff[f];
        if (c < 0) continue;
        if (last[c] < 0 || scan_cell_of[f] > scan_cell_of[last[c]]) last[c] = f;
    }
    for (int f : last)
        if (f >= 0) elements.push_back(f);
    for (int cell : latches) elements.push_back(-1 - cell);
    return elements;
}

void Engine::shift_test() {
    int L = longest;
    std::vector<int> all_gates(model.gates.size());
    for (size_t g = 0; g < all_gates.size(); g++) all_gates[g] = (int)g;
    ShiftFrame whole;
    build_frame(whole, all_gates, nullptr);

    // fault masks: the chains whose shift a fault can disturb, and the roots
    // whose cones are simulated with them
    std::vector<int> targets;
    for (int r : representatives)
        if (shift_relevant[r] && faults[r].cls != DT) targets.push_back(r);
    std::vector<uint64_t> mask_of(faults.size(), 0);
    std::vector<std::vector<int>> roots_of(faults.size());
    for (int r : targets) {
        const Fault &fault = faults[r];
        uint64_t mask = 0;
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
            mask = chain_mask[model.port_node[fault.pin]];
        } else if (is_input) {
            const CellModel &cm = model.cell_models[model.model_of[fault.cell]];
            const LibCell &lib = *netlist.cells[fault.cell].lib;
            int ff = model.ff_of_cell[fault.cell];
            if (ff >= 0 && chain_of_ff[ff] >= 0) mask |= 1ull << chain_of_ff[ff];
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin])
                if (model.gates[reader.first].kind != G_NEXT) mask |= chain_mask[model.gates[reader.first].out];
            for (size_t c = 0; c < chains.size(); c++)
                for (int latch : chains[c].latches)
                    if (latch == fault.cell) mask |= 1ull << c;
            if (fault.pin == cm.pin_se && ff >= 0 && cm.pin_d >= 0 && netlist.cells[fault.cell].nets[cm.pin_d] >= 0)
                roots_of[r].push_back(model.node_low[netlist.cells[fault.cell].nets[cm.pin_d]]);
            if (fault.pin == cm.pin_se && lib.kind == CELL_ICG)
                for (auto &name : lib.gate_enables)
                    if (name != "SE" && netlist.cells[fault.cell].nets[lib.find(name)] >= 0)
                        roots_of[r].push_back(model.node_low[netlist.cells[fault.cell].nets[lib.find(name)]]);
        } else {
            for (int node : fault_nodes(fault)) mask |= chain_mask[node];
        }
        // scan enables reached through the scan enable tree: the data and
        // functional enables that take over are simulated too
        std::vector<int> stack;
        if (is_input) {
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin])
                if (model.gates[reader.first].kind != G_NEXT && se_cone[model.gates[reader.first].out])
                    stack.push_back(model.gates[reader.first].out);
        } else {
            for (int node : fault_nodes(fault))
                if (se_cone[node]) stack.push_back(node);
        }
        std::vector<int> visited;
        while (!stack.empty() && visited.size() < 100000) {
            int node = stack.back();
            stack.pop_back();
            if (std::find(visited.begin(), visited.end(), node) != visited.end()) continue;
            visited.push_back(node);
            for (int g : model.fanout[node]) {
                const Gate &gate = model.gates[g];
                const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
                const LibCell &lib = *netlist.cells[gate.cell].lib;
                const Cell &cell = netlist.cells[gate.cell];
                for (int s = 0; s < gate.count; s++) {
                    if (model.slots[gate.first + s] != node) continue;
                    int pin = model.slot_pin[gate.first + s];
                    if (pin < 0 || pin != cm.pin_se) continue;
                    if (gate.kind == G_NEXT && cm.pin_d >= 0 && cell.nets[cm.pin_d] >= 0)
                        roots_of[r].push_back(model.node_low[cell.nets[cm.pin_d]]);
                    if (lib.kind == CELL_ICG)
                        for (auto &name : lib.gate_enables)
                            if (name != "SE" && cell.nets[lib.find(name)] >= 0)
                                roots_of[r].push_back(model.node_low[cell.nets[lib.find(name)]]);
                }
                if (gate.kind != G_NEXT && se_cone[gate.out]) stack.push_back(gate.out);
            }
        }
        std::sort(roots_of[r].begin(), roots_of[r].end());
        roots_of[r].erase(std::unique(roots_of[r].begin(), roots_of[r].end()), roots_of[r].end());
        mask_of[r] = mask;
    }
    uint64_t all = chains.size() == 64 ? ~0ull : ((1ull << chains.size()) - 1);
    say("shift: %zu faults to simulate in load and unload\n", targets.size());

    int windows = 0;
    std::vector<char> detected_flag(faults.size(), 0);
    std::vector<int> credit(faults.size(), -1);
    // the windows of the patterns so far, then of random patterns added for
    // the shift alone, each kept only where it detects a fault
    size_t existing = patterns.size();
    int added_windows = 0, kept = 0;
    uint64_t random_state = options.seed * 0x2545F4914F6CDD1Dull + 0x9E3779B97F4A7C15ull;
    auto random_bits = [&]() {
        uint64_t z = (random_state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    };
    auto started = std::chrono::steady_clock::now();
    for (size_t index = 0;; index++) {
        std::vector<int> live;
        for (int r : targets)
            if (!detected_flag[r]) live.push_back(r);
        if (live.empty()) break;
        bool added = index >= existing;
        if (!added && windows >= options.shift_windows) {
            index = existing - 1;
            continue;
        }
        if (added) {
            if (added_windows >= options.shift_patterns) break;
            added_windows++;
            Pattern pattern;
            pattern.load.resize(scan_cells.size());
            for (size_t i = 0; i < scan_cells.size(); i += 64) {
                uint64_t bits = random_bits();
                for (size_t j = i; j < std::min(scan_cells.size(), i + 64); j++) pattern.load[j] = (bits >> (j - i)) & 1;
            }
            pattern.force.resize(input_columns.size());
            for (size_t k = 0; k < input_columns.size(); k++) {
                int port = input_columns[k];
                if (!driven[port]) pattern.force[k] = 2;
                else if (role[port] == ROLE_RESET)
                    pattern.force[k] = (random_bits() >> 11) * (1.0 / 9007199254740992.0) < options.reset_probability ? 0 : 1;
                else pattern.force[k] = random_bits() & 1;
            }
            patterns.push_back(pattern);
        }
        windows++;
        ShiftWindow window;
        window.captures = patterns[index].chain ? 0 : patterns[index].captures;
        window.load = &patterns[index];
        window.next = index + 1 < patterns.size() ? &patterns[index + 1] : nullptr;
        window.L = L;
        // in a capture window the fault-free record holds for the flops outside
        // the simulated chains only up to the capture, where the fault may reach them
        int record_until = window.captures ? L + window.captures : window.cycles();

        // fault-free machine over the whole circuit
        std::vector<uint8_t> record;
        std::vector<std::vector<int>> expected;
        std::vector<Word> loaded;
        run_frame(whole, window, nullptr, 0, nullptr, nullptr, 0, nullptr, &record, &expected, &loaded);
        if (index == 0) {
            std::vector<int> chain_base(chains.size(), 0);
            for (size_t c = 1; c < chains.size(); c++) chain_base[c] = chain_base[c - 1] + (int)chains[c - 1].cells.size();
            for (size_t i = 0; i < whole.flops.size(); i++) {
                int ff = whole.flops[i];
                if (chain_of_ff[ff] < 0) continue;
                int v = scalar(loaded[i]);
                int stored = v == 2 ? 2 : v ^ var_inv[ff];
                int expect = patterns[0].load[scan_cell_of[ff]];
                if (stored != expect)
                    throw Error("chain test: the load leaves " + std::to_string(stored) + " in " +
                                netlist.cells[model.ff_cells[ff]].path + ", not " + std::to_string(expect));
            }
            for (size_t c = 0; c < chains.size(); c++) {
                int m = (int)chains[c].cells.size();
                for (int k = 1; k <= m; k++) {
                    int want = patterns[0].load[chain_base[c] + m - k] ^ chains[c].cells[m - k].out_parity;
                    if (expected[c][L + k] != want)
                        throw Error("chain test: scan_out of chain " + std::to_string(chains[c].index) + " before unload edge " +
                                    std::to_string(k) + " is " + std::to_string(expected[c][L + k]) + ", not " +
                                    std::to_string(want));
                }
            }
            say("chain test: load and unload of %zu chains agree with the traced parities\n", chains.size());
        }

        // first pass: 64 faults a group, every element from an unknown state
        std::stable_sort(live.begin(), live.end(), [&](int a, int b) {
            bool many_a = __builtin_popcountll(mask_of[a]) > 1, many_b = __builtin_popcountll(mask_of[b]) > 1;
            if (many_a != many_b) return many_b;
            return mask_of[a] < mask_of[b];
        });
        std::vector<std::vector<int>> groups;
        for (size_t i = 0; i < live.size();) {
            size_t j = i;
            std::vector<int> group;
            bool single = __builtin_popcountll(mask_of[live[i]]) == 1;
            uint64_t span = 0;
            while (j < live.size() && group.size() < 64) {
                uint64_t mask = mask_of[live[j]];
                if (single) {
                    if (mask != mask_of[live[i]]) break;
                } else {
                    uint64_t joined = span | mask;
                    if (!group.empty() && joined != span && __builtin_popcountll(joined) > 4 && joined != all) break;
                    span = joined;
                }
                group.push_back(live[j++]);
            }
            groups.push_back(group);
            i = j;
        }
        // second pass: a fault that stops a clock, with the power-up values
        // of the elements it stops enumerated in the lanes
        auto run_groups = [&](const std::vector<std::vector<int>> &lanes_groups,
                              const std::vector<std::vector<std::vector<int>>> *elements) {
            std::vector<uint64_t> found_of(lanes_groups.size(), 0);
            std::atomic<size_t> next_group{0};
            std::vector<std::thread> workers;
            for (int t = 0; t < std::max(1, options.threads); t++) {
                workers.emplace_back([&]() {
                    std::vector<std::vector<Injection>> gate_inject(model.gates.size());
                    for (;;) {
                        size_t gi = next_group++;
                        if (gi >= lanes_groups.size()) break;
                        auto &group = lanes_groups[gi];
                        uint64_t mask = 0;
                        std::vector<int> roots;
                        for (int r : group) {
                            mask |= mask_of[r];
                            roots.insert(roots.end(), roots_of[r].begin(), roots_of[r].end());
                        }
                        std::vector<int> list = frame_gates(mask, roots, window.captures > 0);
                        std::vector<std::pair<int, Injection>> sources;
                        std::vector<int> touched;
                        uint64_t port_detected = 0, goal = 0;
                        std::vector<std::pair<uint64_t, std::vector<int>>> lanes;  // lane mask, elements
                        int lane = 0;
                        for (size_t b = 0; b < group.size(); b++) {
                            std::vector<int> stopped;
                            if (elements) stopped = (*elements)[gi][b];
                            int width = 1 << stopped.size();
                            uint64_t bits = (width == 64 ? ~0ull : ((1ull << width) - 1)) << lane;
                            lanes.push_back({bits, stopped});
                            lane += width;
                            const Fault &fault = faults[group[b]];
                            if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
                                for (size_t c = 0; c < chains.size(); c++) {
                                    if (chains[c].scan_out_port != fault.pin) continue;
                                    for (int k = 1; k <= (int)chains[c].cells.size(); k++)
                                        if (expected[c][L + window.captures + k] == 1 - fault.stuck) port_detected |= bits;
                                }
                                continue;
                            }
                            goal |= bits;
                            add_injection(fault, bits, gate_inject, sources);
                        }
                        for (size_t g = 0; g < gate_inject.size(); g++)
                            if (!gate_inject[g].empty()) touched.push_back((int)g);
                        uint64_t found = port_detected;
                        if (goal) {
                            ShiftFrame frame;
                            build_frame(frame, list, &gate_inject);
                            std::vector<std::pair<int, std::pair<uint64_t, uint64_t>>> initial;
                            std::vector<int> flop_index(model.ff_cells.size(), -1), latch_index(netlist.cells.size(), -1);
                            for (size_t i = 0; i < frame.flops.size(); i++) flop_index[frame.flops[i]] = (int)i;
                            for (size_t i = 0; i < frame.latch_cell.size(); i++) latch_index[frame.latch_cell[i]] = (int)i;
                            for (auto &entry : lanes) {
                                int first = __builtin_ctzll(entry.first);
                                for (size_t e = 0; e < entry.second.size(); e++) {
                                    uint64_t ones = 0;
                                    for (int w = 0; w < (1 << entry.second.size()); w++)
                                        if (w >> e & 1) ones |= 1ull << (first + w);
                                    int element = entry.second[e];
                                    int local = element >= 0 ? flop_index[element] : latch_index[-1 - element];
                                    if (local < 0) continue;
                                    initial.push_back({element >= 0 ? local : -1 - local, {ones, entry.first}});
                                }
                            }
                            found |= run_frame(frame, window, &record, record_until, &sources, &initial, goal & ~port_detected,
                                               &expected, nullptr, nullptr, nullptr);
                        }
                        found_of[gi] = 0;
                        for (size_t b = 0; b < group.size(); b++)
                            if ((found & lanes[b].first) == lanes[b].first) found_of[gi] |= 1ull << b;
                        for (int g : touched) gate_inject[g].clear();
                    }
                });
            }
            for (auto &worker : workers) worker.join();
            return found_of;
        };
        std::vector<uint64_t> found = run_groups(groups, nullptr);
        int count = 0;
        std::vector<int> again;
        for (size_t gi = 0; gi < groups.size(); gi++)
            for (size_t b = 0; b < groups[gi].size(); b++) {
                int r = groups[gi][b];
                if (found[gi] >> b & 1) {
                    detected_flag[r] = 1;
                    credit[r] = (int)index + 1;
                    count++;
                } else {
                    again.push_back(r);
                }
            }
        int first_pass = count;

        std::vector<std::vector<int>> lane_groups;
        std::vector<std::vector<std::vector<int>>> lane_elements;
        {
            std::vector<int> group;
            std::vector<std::vector<int>> elements;
            int used = 0;
            uint64_t span = 0;
            for (int r : again) {
                std::vector<int> stopped = stopped_elements(faults[r]);
                // a short chain that feeds its own scan cell's data is enumerated whole
                size_t cells = 0;
                for (size_t c = 0; c < chains.size(); c++)
                    if (mask_of[r] >> c & 1) cells += chains[c].cells.size();
                size_t latches = 0;
                for (int element : stopped) latches += element < 0;
                if (cells + latches <= 6) {
                    std::vector<int> whole_chains;
                    for (size_t c = 0; c < chains.size(); c++)
                        if (mask_of[r] >> c & 1)
                            for (auto &cell : chains[c].cells) whole_chains.push_back(cell.ff);
                    for (int element : stopped)
                        if (element < 0) whole_chains.push_back(element);
                    stopped = whole_chains;
                }
                if (stopped.empty() || stopped.size() > 6) continue;
                int width = 1 << stopped.size();
                uint64_t joined = span | mask_of[r];
                if (!group.empty() && (used + width > 64 || (joined != span && __builtin_popcountll(joined) > 4))) {
                    lane_groups.push_back(group);
                    lane_elements.push_back(elements);
                    group.clear();
                    elements.clear();
                    used = 0;
                    joined = mask_of[r];
                }
                span = joined;
                group.push_back(r);
                elements.push_back(stopped);
                used += width;
            }
            if (!group.empty()) {
                lane_groups.push_back(group);
                lane_elements.push_back(elements);
            }
        }
        if (!lane_groups.empty()) {
            std::vector<uint64_t> found_lanes = run_groups(lane_groups, &lane_elements);
            for (size_t gi = 0; gi < lane_groups.size(); gi++)
                for (size_t b = 0; b < lane_groups[gi].size(); b++)
                    if (found_lanes[gi] >> b & 1) {
                        int r = lane_groups[gi][b];
                        detected_flag[r] = 1;
                        credit[r] = (int)index + 1;
                        count++;
                    }
        }
        say("shift window of pattern %zu%s: %zu faults, %zu groups, %d detected (%d with stopped elements enumerated, %.1f s)\n",
            index + 1, added ? " (added)" : "", live.size(), groups.size(), count, count - first_pass,
            std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count());
        if (added) {
            if (count == 0) {
                patterns.pop_back();
                index--;
            } else {
                kept++;
            }
        }
    }
    if (added_windows) say("shift: %d of %d added patterns kept\n", kept, added_windows);
    int count = 0;
    for (int r : targets)
        if (detected_flag[r]) {
            faults[r].cls = DT;
            faults[r].cause = "full shift";
            faults[r].pattern = credit[r];
            count++;
        } else if (faults[r].cls == UD) {
            faults[r].cause = "shift: not detected in the simulated windows";
        }
    say("shift: %d of %zu faults detected in %d windows\n", count, targets.size(), windows);
}

}  // namespace atpg
