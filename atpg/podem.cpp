#include <algorithm>
#include <atomic>
#include <chrono>
#include <thread>
#include <unordered_map>

#include "engine.hpp"
#include "scratch.hpp"

namespace atpg {

namespace {

enum XKind { X_MACRO = 1, X_REGISTER = 2, X_INPUT = 4, X_LATCH = 8, X_PORT = 16 };

inline int scalar(Word w) { return (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2; }

}  // namespace

// search state of one thread; values start from the frame with every
// controllable source unknown and are restored after each fault
struct Podem {
    std::vector<Word> good, bad;
    std::vector<int> touched;
    std::vector<char> is_touched;
    std::vector<int> heap;
    std::vector<int> queued;
    std::vector<int> queued_node;
    int serial = 0;
    std::vector<char> forced;
    std::vector<std::pair<int, int>> injected;
    std::vector<char> inject_gate;
    bool detected = false;
    int involvement = 0;
    bool incomplete = false;
    // the second search, for a redundancy proof, also decides the resets
    bool all_inputs = false;
    // the third search takes the frontier from the strobes back and the inputs of a gate in reverse
    bool reverse = false;
    const std::vector<Word> *base = nullptr;
};

static std::vector<Word> base_frame, open_frame;
static std::vector<char> controllable_all, reach_all;
static std::vector<uint8_t> xkind, sink_kind;
static std::vector<char> off_chain_next;

int Engine::podem(const Fault &fault, Podem &state, std::vector<std::pair<int, int>> &cube, std::string &cause) {
    const std::vector<Word> &base = *state.base;
    const std::vector<char> &can_set = state.all_inputs ? controllable_all : controllable;
    const std::vector<char> &can_reach = state.all_inputs ? reach_all : reach_control;
    auto touch = [&](int node) {
        if (!state.is_touched[node]) {
            state.is_touched[node] = 1;
            state.touched.push_back(node);
        }
    };
    state.serial++;
    state.heap.clear();
    state.detected = false;
    state.involvement = 0;
    state.incomplete = false;
    auto push_fanout = [&](int node) {
        for (int g : model.fanout[node]) {
            if (state.queued[g] == state.serial) continue;
            state.queued[g] = state.serial;
            state.heap.push_back(g);
            std::push_heap(state.heap.begin(), state.heap.end(), std::greater<int>());
        }
    };
    auto check_observed = [&](int node) {
        if (!observed[node]) return;
        if (w_diff(state.good[node], state.bad[node]) & 1) state.detected = true;
    };
    Word inputs[64];
    long evaluations = 0;
    auto imply = [&]() {
        while (!state.heap.empty()) {
            evaluations++;
            std::pop_heap(state.heap.begin(), state.heap.end(), std::greater<int>());
            int g = state.heap.back();
            state.heap.pop_back();
            state.queued[g] = 0;
            const Gate &gate = model.gates[g];
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                inputs[s] = node < 0 ? word_x() : state.good[node];
            }
            Word good = compute_gate(model, gate, inputs);
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                inputs[s] = node < 0 ? word_x() : state.bad[node];
            }
            if (state.inject_gate[g])
                for (auto &entry : state.injected)
                    if (entry.first == g) inputs[entry.second] = word_const(fault.stuck);
            Word bad = compute_gate(model, gate, inputs);
            if (state.forced[gate.out]) bad = word_const(fault.stuck);
            if (w_same(good, state.good[gate.out]) && w_same(bad, state.bad[gate.out])) continue;
            touch(gate.out);
            state.good[gate.out] = good;
            state.bad[gate.out] = bad;
            check_observed(gate.out);
            push_fanout(gate.out);
        }
        state.serial++;
    };
    auto set_source = [&](int node, int value) {
        touch(node);
        Word w = value == 2 ? word_x() : word_const(value);
        state.good[node] = w;
        state.bad[node] = state.forced[node] ? word_const(fault.stuck) : w;
        check_observed(node);
        push_fanout(node);
        imply();
    };

    // fault site
    bool is_output_port = fault.cell < 0 && !netlist.ports[fault.pin].input;
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    std::vector<int> sites;
    int net = fault.cell < 0 ? netlist.ports[fault.pin].net : netlist.cells[fault.cell].nets[fault.pin];
    if (net >= 0) {
        sites.push_back(model.node_low[net]);
        if (model.node_high[net] != model.node_low[net]) sites.push_back(model.node_high[net]);
    }
    state.injected.clear();
    if (is_input) {
        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
            state.injected.push_back(reader);
            state.inject_gate[reader.first] = 1;
            if (state.queued[reader.first] != state.serial) {
                state.queued[reader.first] = state.serial;
                state.heap.push_back(reader.first);
                std::push_heap(state.heap.begin(), state.heap.end(), std::greater<int>());
            }
        }
        imply();
    } else if (!is_output_port) {
        for (int node : sites) {
            state.forced[node] = 1;
            touch(node);
            state.bad[node] = word_const(fault.stuck);
            check_observed(node);
            push_fanout(node);
        }
        imply();
    }

    std::vector<std::pair<int, int>> decisions;  // node, value; the flip flag is in the high bit
    int backtracks = 0;
    int result = 0;  // 1 found, -1 untestable, -2 aborted

    auto excited = [&]() -> int {
        // 1 excited, 0 not yet, -1 impossible
        if (sites.empty()) return -1;
        bool possible = false;
        for (int node : sites) {
            int g = scalar(state.good[node]);
            if (g == 1 - fault.stuck) return 1;
            if (g == 2) possible = true;
        }
        return possible ? 0 : -1;
    };
    auto backtrace = [&](int node, int value, int &source, int &source_value) -> bool {
        for (int depth = 0; depth < 100000; depth++) {
            if (can_set[node]) {
                if (scalar(state.good[node]) != 2) return false;
                source = node;
                source_value = value;
                return true;
            }
            int g = model.node_driver[node];
            if (g < 0) {
                state.involvement |= xkind[node];
                return false;
            }
            const Gate &gate = model.gates[g];
            for (int s = 0; s < gate.count; s++) {
                int n = model.slots[gate.first + s];
                inputs[s] = n < 0 ? word_x() : state.good[n];
            }
            int easy = -1, easy_value = 0, fallback = -1, fallback_value = 0;
            for (int k = 0; k < gate.count && easy < 0; k++) {
                int s = state.reverse ? gate.count - 1 - k : k;
                int n = model.slots[gate.first + s];
                if (n < 0 || scalar(state.good[n]) != 2) continue;
                if (!can_reach[n]) {
                    state.involvement |= xkind[n];
                    continue;
                }
                Word saved = inputs[s];
                for (int u = 0; u < 2; u++) {
                    inputs[s] = word_const(u);
                    int out = scalar(compute_gate(model, gate, inputs));
                    if (out == value && easy < 0) easy = s, easy_value = u;
                    else if (out == 2 && fallback < 0) fallback = s, fallback_value = value;
                }
                inputs[s] = saved;
            }
            if (easy >= 0) {
                node = model.slots[gate.first + easy];
                value = easy_value;
            } else if (fallback >= 0) {
                node = model.slots[gate.first + fallback];
                value = fallback_value;
            } else {
                return false;
            }
        }
        return false;
    };
    // an objective and its source, or false on a conflict
    auto next_decision = [&](int &source, int &source_value) -> bool {
        if (is_output_port) {
            if (!strobed[fault.pin]) {
                state.involvement |= X_PORT;
                return false;
            }
            int node = model.port_node[fault.pin];
            int g = scalar(state.good[node]);
            if (g == 1 - fault.stuck) {
                state.detected = true;
                return false;
            }
            if (g == fault.stuck) return false;
            if (backtrace(node, 1 - fault.stuck, source, source_value)) return true;
            if (!state.involvement) state.incomplete = true;
            return false;
        }
        int e = excited();
        if (e < 0) return false;
        if (e == 0) {
            for (int node : sites) {
                if (scalar(state.good[node]) != 2) continue;
                if (backtrace(node, 1 - fault.stuck, source, source_value)) return true;
            }
            if (!state.involvement) state.incomplete = true;
            return false;
        }
        // frontier: gates with a difference on an input and an output still open
        std::vector<int> frontier;
        for (int node : state.touched) {
            if (w_same(state.good[node], state.bad[node])) continue;
            // the effect also reaches where no strobe sees it
            state.involvement |= sink_kind[node];
            for (int g : model.fanout[node]) {
                int out = model.gates[g].out;
                if (off_chain_next[out]) {
                    state.involvement |= X_REGISTER;
                    continue;
                }
                int go = scalar(state.good[out]), bo = scalar(state.bad[out]);
                if (go != 2 && bo != 2) continue;
                frontier.push_back(g);
            }
        }
        for (int s : sites)
            for (int g : model.fanout[s]) {
                int out = model.gates[g].out;
                if (scalar(state.good[out]) == 2 || scalar(state.bad[out]) == 2) frontier.push_back(g);
            }
        for (auto &entry : state.injected) {
            int out = model.gates[entry.first].out;
            if (scalar(state.good[out]) == 2 || scalar(state.bad[out]) == 2) frontier.push_back(entry.first);
        }
        std::sort(frontier.begin(), frontier.end());
        frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());
        if (frontier.empty()) return false;

        // an unknown path from the frontier to a strobe must remain; the walk
        // gives up its proof after a bounded number of nodes and then assumes one
        {
            state.serial++;
            int mark = state.serial;
            std::vector<int> stack;
            for (int g : frontier) stack.push_back(model.gates[g].out);
            int visits = 0;
            bool path = false;
            while (!stack.empty() && !path) {
                int node = stack.back();
                stack.pop_back();
                if (state.queued_node[node] == mark) continue;
                state.queued_node[node] = mark;
                if (++visits > 20000) {
                    path = true;
                    break;
                }
                if (scalar(state.good[node]) != 2 && scalar(state.bad[node]) != 2) {
                    if (w_diff(state.good[node], state.bad[node]) & 1) path = observed[node] || path;
                    else continue;
                }
                if (observed[node]) path = true;
                state.involvement |= sink_kind[node];
                for (int g : model.fanout[node]) {
                    int out = model.gates[g].out;
                    if (off_chain_next[out]) {
                        state.involvement |= X_REGISTER;
                        continue;
                    }
                    stack.push_back(out);
                }
            }
            if (!path) return false;
        }
        if (state.reverse) std::reverse(frontier.begin(), frontier.end());
        for (int g : frontier) {
            const Gate &gate = model.gates[g];
            Word gi[64], bi[64];
            for (int s = 0; s < gate.count; s++) {
                int n = model.slots[gate.first + s];
                gi[s] = n < 0 ? word_x() : state.good[n];
                bi[s] = n < 0 ? word_x() : state.bad[n];
            }
            if (state.inject_gate[g])
                for (auto &entry : state.injected)
                    if (entry.first == g) bi[entry.second] = word_const(fault.stuck);
            int best = -1, best_value = 0, open = -1, open_value = 0;
            for (int k = 0; k < gate.count && best < 0; k++) {
                int s = state.reverse ? gate.count - 1 - k : k;
                int n = model.slots[gate.first + s];
                if (n < 0) {
                    continue;
                }
                if (scalar(gi[s]) != 2 || scalar(bi[s]) != 2) continue;
                if (!can_reach[n]) {
                    state.involvement |= xkind[n];
                    continue;
                }
                Word saved_good = gi[s], saved_bad = bi[s];
                for (int u = 0; u < 2; u++) {
                    gi[s] = word_const(u);
                    bi[s] = word_const(u);
                    if (state.inject_gate[g])
                        for (auto &entry : state.injected)
                            if (entry.first == g && entry.second == s) bi[s] = word_const(fault.stuck);
                    Word go = compute_gate(model, gate, gi), bo = compute_gate(model, gate, bi);
                    if (w_diff(go, bo) & 1) {
                        if (best < 0) best = s, best_value = u;
                    } else if (!(w_same(go, bo) && scalar(go) != 2) && open < 0) {
                        open = s, open_value = u;
                    }
                }
                gi[s] = saved_good;
                bi[s] = saved_bad;
            }
            int s = best >= 0 ? best : open;
            int u = best >= 0 ? best_value : open_value;
            if (s < 0) {
                // the open output rests on unknown sources alone
                for (int k = 0; k < gate.count; k++) {
                    int n = model.slots[gate.first + k];
                    if (n < 0) state.involvement |= X_LATCH;
                    else if (scalar(gi[k]) == 2 || scalar(bi[k]) == 2) state.involvement |= xkind[n];
                }
                continue;
            }
            if (backtrace(model.slots[gate.first + s], u, source, source_value)) return true;
            if (!state.involvement) state.incomplete = true;
        }
        return false;
    };

    for (;;) {
        if (state.detected) {
            result = 1;
            break;
        }
        int source = -1, value = 0;
        if (evaluations > options.evaluations) {
            result = -2;
            break;
        }
        if (next_decision(source, value)) {
            decisions.push_back({source, value});
            set_source(source, value);
            continue;
        }
        if (state.detected) {
            result = 1;
            break;
        }
        // backtrack
        bool resumed = false;
        while (!decisions.empty()) {
            auto &last = decisions.back();
            if (!(last.second & 2)) {
                if (++backtracks > options.backtracks || evaluations > options.evaluations) break;
                last.second = (1 - (last.second & 1)) | 2;
                set_source(last.first, last.second & 1);
                resumed = true;
                break;
            }
            set_source(last.first, 2);
            decisions.pop_back();
        }
        if (backtracks > options.backtracks || evaluations > options.evaluations) {
            result = -2;
            break;
        }
        if (!resumed) {
            result = -1;
            break;
        }
    }

    cube.clear();
    if (result == 1) {
        for (auto &decision : decisions) cube.push_back({decision.first, decision.second & 1});
        // the first search's test assumes the resets inactive, so the cube says so
        if (!state.all_inputs)
            for (size_t p = 0; p < netlist.ports.size(); p++)
                if (role[p] == ROLE_RESET && driven[p]) cube.push_back({model.port_node[p], 1});
    }
    cause.clear();
    if (result == -1) {
        if (state.incomplete) result = -3;
        std::vector<std::string> kinds;
        if (state.involvement & X_MACRO) kinds.push_back("macro output");
        if (state.involvement & X_REGISTER) kinds.push_back("off-chain register");
        if (state.involvement & X_INPUT) kinds.push_back("undriven input");
        if (state.involvement & X_LATCH) kinds.push_back("latch state");
        if (state.involvement & X_PORT) kinds.push_back("unstrobed port");
        for (auto &kind : kinds) cause += (cause.empty() ? "" : "+") + kind;
    }

    // restore the frame
    for (int node : state.touched) {
        state.good[node] = base[node];
        state.bad[node] = base[node];
        state.is_touched[node] = 0;
        state.forced[node] = 0;
    }
    state.touched.clear();
    for (int node : sites) state.forced[node] = 0;
    for (auto &entry : state.injected) state.inject_gate[entry.first] = 0;
    return result;
}

void Engine::deterministic() {
    // sources that a capture pattern sets
    controllable.assign(model.nodes, 0);
    std::vector<int> column_of(model.nodes, -1), cell_of(model.nodes, -1);
    // the resets stay inactive in the search: a decision on one of them would
    // imply nearly every register, and random patterns pull them low
    std::vector<char> driven_source(model.nodes, 0);
    for (size_t k = 0; k < input_columns.size(); k++) {
        int port = input_columns[k];
        if (!driven[port]) continue;
        driven_source[model.port_node[port]] = 1;
        column_of[model.port_node[port]] = (int)k;
        if (role[port] != ROLE_RESET) controllable[model.port_node[port]] = 1;
    }
    for (size_t i = 0; i < scan_cells.size(); i++) {
        controllable[model.ff_state[scan_cells[i]]] = 1;
        cell_of[model.ff_state[scan_cells[i]]] = (int)i;
    }
    xkind.assign(model.nodes, 0);
    for (int node : model.x_sources) xkind[node] |= X_MACRO;
    for (size_t f = 0; f < model.ff_cells.size(); f++)
        if (scan_cell_of[f] < 0) xkind[model.ff_state[f]] |= X_REGISTER;
    for (size_t k = 0; k < input_columns.size(); k++)
        if (!driven[input_columns[k]]) xkind[model.port_node[input_columns[k]]] |= X_INPUT;
    sink_kind.assign(model.nodes, 0);
    off_chain_next.assign(model.nodes, 0);
    for (size_t c = 0; c < netlist.cells.size(); c++) {
        const Cell &cell = netlist.cells[c];
        if (cell.lib->kind != CELL_MACRO) continue;
        for (size_t pin = 0; pin < cell.nets.size(); pin++)
            if (cell.nets[pin] >= 0 && cell.lib->pins[pin].direction == DIR_INPUT) sink_kind[model.node_low[cell.nets[pin]]] |= X_MACRO;
    }
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (!netlist.ports[p].input && !strobed[p]) sink_kind[model.port_node[p]] |= X_PORT;
    for (size_t f = 0; f < model.ff_cells.size(); f++)
        if (scan_cell_of[f] < 0) off_chain_next[model.ff_next[f]] = 1;
    for (size_t node = 0; node < controllable.size(); node++) driven_source[node] |= controllable[node];
    reach_control = controllable;
    std::vector<char> reach_driven = driven_source;
    controllable_all = driven_source;
    for (const Gate &gate : model.gates) {
        for (int s = 0; s < gate.count; s++) {
            int node = model.slots[gate.first + s];
            if (node < 0) {
                xkind[gate.out] |= X_LATCH;
                continue;
            }
            reach_control[gate.out] |= reach_control[node];
            reach_driven[gate.out] |= reach_driven[node];
            xkind[gate.out] |= xkind[node];
        }
    }


    reach_all = reach_driven;

    // the frame with every driven source unknown, and the search's frame with the resets inactive
    open_frame.assign(model.nodes, word_x());
    std::vector<const Pattern *> none;
    set_capture_sources(open_frame, none);
    simulate(open_frame);
    base_frame.assign(model.nodes, word_x());
    set_capture_sources(base_frame, none);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (role[p] == ROLE_RESET) base_frame[model.port_node[p]] = word_const(1);
    simulate(base_frame);

    // nodes that reach a strobe or a scan cell without passing through a
    // macro's words or an off-chain register, and what the others reach instead
    std::vector<char> direct(model.nodes, 0);
    std::vector<uint8_t> beyond(model.nodes, 0);
    std::vector<char> slot_direct(model.slots.size(), 0);
    std::vector<uint8_t> slot_beyond(model.slots.size(), 0);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (!netlist.ports[p].input) {
            if (strobed[p]) direct[model.port_node[p]] = 1;
            else beyond[model.port_node[p]] |= X_PORT;
        }
    for (size_t node = 0; node < (size_t)model.nodes; node++) beyond[node] |= sink_kind[node] & X_MACRO;
    for (int g = (int)model.gates.size() - 1; g >= 0; g--) {
        const Gate &gate = model.gates[g];
        bool out_direct;
        uint8_t out_beyond;
        if (gate.kind == G_NEXT) {
            bool scan = off_chain_next[gate.out] == 0;
            out_direct = scan;
            out_beyond = scan ? 0 : X_REGISTER;
        } else {
            out_direct = direct[gate.out];
            out_beyond = beyond[gate.out];
        }
        for (int k = 0; k < gate.count; k++) {
            int slot = gate.first + k;
            slot_direct[slot] = out_direct;
            slot_beyond[slot] = out_beyond;
            int node = model.slots[slot];
            if (node < 0) continue;
            direct[node] |= out_direct;
            beyond[node] |= out_beyond;
        }
    }
    auto cause_text = [](int kinds) {
        std::string text;
        if (kinds & X_MACRO) text += "macro";
        if (kinds & X_REGISTER) text += std::string(text.empty() ? "" : "+") + "off-chain register";
        if (kinds & X_INPUT) text += std::string(text.empty() ? "" : "+") + "undriven input";
        if (kinds & X_LATCH) text += std::string(text.empty() ? "" : "+") + "latch state";
        if (kinds & X_PORT) text += std::string(text.empty() ? "" : "+") + "unstrobed port";
        return text;
    };
    long unobservable = 0, uncontrollable = 0;

    std::vector<int> targets;
    for (int r : representatives) {
        if (faults[r].cls != UD) continue;
        // the shift simulation decides these, and a changed load leaves a fault to the random patterns
        if (shift_relevant[r] || load_override.count(r)) continue;
        const Fault &fault = faults[r];
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        bool is_output_port = fault.cell < 0 && !netlist.ports[fault.pin].input;
        int net = fault.cell < 0 ? netlist.ports[fault.pin].net : netlist.cells[fault.cell].nets[fault.pin];
        bool macro_pin = fault.cell >= 0 && netlist.cells[fault.cell].lib->kind == CELL_MACRO;
        if (is_output_port && !strobed[fault.pin]) {
            faults[r].cls = AU;
            faults[r].cause = "unstrobed port";
            unobservable++;
            continue;
        }
        if (!is_output_port && !macro_pin && net >= 0 && !shift_relevant[r]) {
            // observed only through a macro, an off-chain register or an unstrobed port
            bool seen = false;
            uint8_t kinds = 0;
            if (is_input) {
                for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
                    int slot = model.gates[reader.first].first + reader.second;
                    seen |= slot_direct[slot] != 0;
                    kinds |= slot_beyond[slot];
                }
            } else {
                for (int node : fault_nodes(fault)) {
                    seen |= direct[node] != 0;
                    kinds |= beyond[node];
                }
            }
            if (!seen) {
                faults[r].cls = AU;
                faults[r].cause = kinds ? "effect reaches only: " + cause_text(kinds) : "effect reaches no strobe";
                unobservable++;
                continue;
            }
            // never known in the good machine, since no pattern sets any source of it
            int low = model.node_low[net], high = model.node_high[net];
            bool low_known = (open_frame[low].one | open_frame[low].zero) & 1;
            bool high_known = (open_frame[high].one | open_frame[high].zero) & 1;
            if (!reach_driven[low] && !reach_driven[high] && !low_known && !high_known) {
                faults[r].cls = AU;
                faults[r].cause = "value set only by: " + cause_text(xkind[low] | xkind[high]);
                uncontrollable++;
                continue;
            }
        }
        if (fault.cell >= 0 && netlist.cells[fault.cell].lib->kind == CELL_MACRO) {
            bool input = netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
            faults[r].cls = AU;
            faults[r].cause = input ? "macro input" : "macro output";
            continue;
        }
        targets.push_back(r);
    }
    say("deterministic: %ld faults observed only beyond a macro, an off-chain register or an unstrobed port, "
        "%ld set only by unknown sources, %zu faults to target\n", unobservable, uncontrollable, targets.size());

    uint64_t fill_seed = options.seed * 7919 + 17;
    auto fill = [&](Pattern &pattern, uint64_t salt) {
        uint64_t state = fill_seed ^ (salt * 0x9E3779B97F4A7C15ull);
        auto next = [&]() {
            uint64_t z = (state += 0x9E3779B97F4A7C15ull);
            z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
            z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
            return z ^ (z >> 31);
        };
        for (auto &bit : pattern.load)
            if (bit > 1) bit = next() & 1;
        for (size_t k = 0; k < pattern.force.size(); k++) {
            if (pattern.force[k] <= 1) continue;
            int port = input_columns[k];
            if (!driven[port]) continue;
            if (role[port] == ROLE_RESET) pattern.force[k] = 1;
            else pattern.force[k] = next() & 1;
        }
    };

    // targets in slices of a fixed size; each slice's cubes are merged into
    // at most 64 patterns, which are then fault simulated against every fault
    const size_t slice = 512;
    if (options.target_limit >= 0 && targets.size() > (size_t)options.target_limit) targets.resize(options.target_limit);
    int threads = std::max(1, options.threads);
    long found_total = 0, untestable = 0, aborted = 0, undecided = 0, deferred = 0;
    std::vector<uint8_t> requeued(faults.size(), 0);
    // a deferred fault keeps its test, so that it is not searched again
    std::unordered_map<int, std::vector<std::pair<int, int>>> saved_cubes;
    for (size_t begin = 0; begin < targets.size(); begin += slice) {
        std::vector<int> work;
        for (size_t i = begin; i < std::min(targets.size(), begin + slice); i++)
            if (faults[targets[i]].cls == UD) work.push_back(targets[i]);
        if (work.empty()) continue;
        std::vector<int> outcome(work.size(), 0);
        std::vector<std::vector<std::pair<int, int>>> cubes(work.size());
        std::vector<std::string> causes(work.size());
        std::vector<char> by_sat(work.size(), 0);
        std::atomic<long> sat_calls{0}, sat_micros{0};
        std::atomic<size_t> next{0};
        std::vector<std::thread> workers;
        for (int t = 0; t < threads; t++) {
            workers.emplace_back([&]() {
                Podem state, proof, other;
                SatState *solver = sat_state();
                for (Podem *one : {&state, &proof, &other}) {
                    one->base = one == &state ? &base_frame : &open_frame;
                    one->all_inputs = one != &state;
                    one->reverse = one == &other;
                    one->good = *one->base;
                    one->bad = *one->base;
                    one->is_touched.assign(model.nodes, 0);
                    one->forced.assign(model.nodes, 0);
                    one->queued.assign(model.gates.size(), 0);
                    one->queued_node.assign(model.nodes, 0);
                    one->inject_gate.assign(model.gates.size(), 0);
                }
                for (;;) {
                    size_t i = next++;
                    if (i >= work.size()) break;
                    auto kept = saved_cubes.find(work[i]);
                    if (kept != saved_cubes.end()) {
                        outcome[i] = 1;
                        cubes[i] = kept->second;
                        continue;
                    }
                    outcome[i] = podem(faults[work[i]], state, cubes[i], causes[i]);
                    // only a search that may also pull the resets low proves anything untestable
                    if (outcome[i] != 1) outcome[i] = podem(faults[work[i]], proof, cubes[i], causes[i]);
                    if (outcome[i] == -2) outcome[i] = podem(faults[work[i]], other, cubes[i], causes[i]);
                    if ((outcome[i] != -2 && outcome[i] != -3) || options.sat_conflicts <= 0) continue;
                    // what the path search leaves open goes to the satisfiability search
                    int involved = 0;
                    auto sat_start = std::chrono::steady_clock::now();
                    int found = sat_search(faults[work[i]], *solver, controllable_all, open_frame, xkind, cubes[i], involved);
                    sat_calls++;
                    sat_micros += (long)std::chrono::duration_cast<std::chrono::microseconds>(std::chrono::steady_clock::now() - sat_start).count();
                    if (found == 1) {
                        outcome[i] = 1;
                        by_sat[i] = 1;
                    } else if (found == -1) {
                        by_sat[i] = 1;
                        outcome[i] = involved & X_LATCH ? -3 : -1;
                        causes[i] = cause_text(involved);
                    }
                }
                sat_release(solver);
            });
        }
        for (auto &worker : workers) worker.join();

        // merge compatible cubes, in target order
        std::vector<Pattern> merged;
        std::vector<std::vector<int>> owners;
        for (size_t i = 0; i < work.size(); i++) {
            Fault &fault = faults[work[i]];
            if (outcome[i] == -2) {
                fault.cls = AB;
                aborted++;
                continue;
            }
            if (outcome[i] == -1 || outcome[i] == -3) {
                bool clean = causes[i].empty() && outcome[i] == -1;
                if (clean && !shift_relevant[work[i]]) {
                    fault.cls = RE;
                    fault.cause = by_sat[i] ? "unsatisfiable instance of the capture frame" : "complete search of the capture frame";
                    untestable++;
                } else if (!causes[i].empty() && outcome[i] == -1 && !shift_relevant[work[i]] &&
                           causes[i].find("latch state") == std::string::npos) {
                    // a latch's held value is X in the model but known on the tester, so it proves nothing
                    fault.cls = AU;
                    fault.cause = causes[i];
                    untestable++;
                } else {
                    fault.cause = "search undecided" + (causes[i].empty() ? std::string() : ": " + causes[i]);
                    undecided++;
                }
                continue;
            }
            if (outcome[i] != 1) continue;
            bool placed = false;
            for (size_t m = 0; m < merged.size() && !placed; m++) {
                Pattern &pattern = merged[m];
                bool compatible = true;
                for (auto &entry : cubes[i]) {
                    uint8_t have = column_of[entry.first] >= 0 ? pattern.force[column_of[entry.first]]
                                                                : pattern.load[cell_of[entry.first]];
                    int want = column_of[entry.first] >= 0 ? entry.second : entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                    if (have <= 1 && have != want) compatible = false;
                }
                if (!compatible) continue;
                for (auto &entry : cubes[i]) {
                    if (column_of[entry.first] >= 0) pattern.force[column_of[entry.first]] = entry.second;
                    else pattern.load[cell_of[entry.first]] = entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                }
                owners[m].push_back(work[i]);
                placed = true;
            }
            if (!placed && merged.size() >= 64) {
                // the slice's patterns are full: the fault goes to a later slice
                // with its test rather than stay undetected
                if (requeued[work[i]]++ < 16) {
                    targets.push_back(work[i]);
                    saved_cubes[work[i]] = cubes[i];
                    deferred++;
                } else {
                    fault.cause = "test found, no room in a pattern";
                }
            }
            if (!placed && merged.size() < 64) {
                Pattern pattern;
                pattern.load.assign(scan_cells.size(), 2);
                pattern.force.assign(input_columns.size(), 2);
                for (auto &entry : cubes[i]) {
                    if (column_of[entry.first] >= 0) pattern.force[column_of[entry.first]] = entry.second;
                    else pattern.load[cell_of[entry.first]] = entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                }
                merged.push_back(pattern);
                owners.push_back({work[i]});
            }
        }
        if (merged.empty()) continue;
        for (size_t m = 0; m < merged.size(); m++) fill(merged[m], begin * 64 + m);
        std::vector<const Pattern *> pointers;
        for (auto &pattern : merged) pointers.push_back(&pattern);
        std::vector<int> first_bit;
        fault_sim_batch(pointers, first_bit);
        std::vector<int> number(64, -1);
        int found = 0;
        for (int r : representatives) {
            if (first_bit[r] < 0) continue;
            number[first_bit[r]] = 1;
        }
        for (int b = 0; b < (int)merged.size(); b++)
            if (number[b] >= 0) {
                patterns.push_back(merged[b]);
                number[b] = (int)patterns.size();
            }
        for (int r : representatives) {
            if (first_bit[r] < 0) continue;
            // an untestable class that the simulation contradicts is a defect of the search
            if (faults[r].cls == RE) throw Error("deterministic: " + site_name(faults[r]) + " stuck at " +
                                                 std::to_string(faults[r].stuck) + " was proved redundant but is detected");
            if (faults[r].cls == AU) say("warning: %s stuck at %d was classed AU (%s) but is detected\n",
                                         site_name(faults[r]).c_str(), faults[r].stuck, faults[r].cause.c_str());
            faults[r].cls = DT;
            faults[r].cause.clear();
            faults[r].pattern = number[first_bit[r]];
            found++;
        }
        // a cube that the simulation does not confirm is a defect of the search
        for (auto &list : owners)
            for (int r : list)
                if (faults[r].cls != DT) throw Error("deterministic: the test of " + site_name(faults[r]) + " stuck at " +
                                                     std::to_string(faults[r].stuck) + " does not detect it");
        found_total += found;
        long live = 0;
        for (int r : representatives) live += faults[r].cls == UD;
        say("deterministic %zu/%zu: %d detected by %zu patterns, %ld untestable, %ld aborted, %ld undecided, %ld deferred, "
            "%ld left, %ld satisfiability searches in %.1f s of thread time\n",
            std::min(targets.size(), begin + slice), targets.size(), found, merged.size(), untestable, aborted, undecided,
            deferred, live, sat_calls.load(), sat_micros.load() * 1e-6);
    }
}

void Engine::finish_classes() {}

}  // namespace atpg
