#include <algorithm>
#include <cadical.hpp>
#include <unordered_map>

#include "engine.hpp"

namespace atpg {

namespace {

// Tseitin gates over literals; literal 1 is the constant true
struct Builder {
    CaDiCaL::Solver *solver = nullptr;
    int vars = 1;
    int fresh() { return ++vars; }
    int conjunction(int a, int b) {
        if (a == -1 || b == -1 || a == -b) return -1;
        if (a == 1) return b;
        if (b == 1 || a == b) return a;
        int v = fresh();
        solver->add(-v), solver->add(a), solver->add(0);
        solver->add(-v), solver->add(b), solver->add(0);
        solver->add(v), solver->add(-a), solver->add(-b), solver->add(0);
        return v;
    }
};

thread_local Builder *builder = nullptr;

inline int scalar_of(Word w) { return (w.one & 1) ? 1 : (w.zero & 1) ? 0 : 2; }

// one rail of a dual-rail value, with the operators that the word model uses
struct Bit {
    int lit;
};
inline Bit operator~(Bit a) { return Bit{-a.lit}; }
inline Bit operator&(Bit a, Bit b) { return Bit{builder->conjunction(a.lit, b.lit)}; }
inline Bit operator|(Bit a, Bit b) { return Bit{-builder->conjunction(-a.lit, -b.lit)}; }

struct Rails {
    Bit one, zero;
};
const Bit TRUE{1}, FALSE{-1};
inline Rails r_const(int value) { return value == 1 ? Rails{TRUE, FALSE} : value == 0 ? Rails{FALSE, TRUE} : Rails{FALSE, FALSE}; }
inline Rails r_not(Rails a) { return Rails{a.zero, a.one}; }
inline Rails r_and(Rails a, Rails b) { return Rails{a.one & b.one, a.zero | b.zero}; }
inline Rails r_or(Rails a, Rails b) { return Rails{a.one | b.one, a.zero & b.zero}; }
inline Rails r_xor(Rails a, Rails b) { return Rails{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; }
inline Rails r_mux(Rails select, Rails when1, Rails when0) {
    Bit can1 = (~select.zero & ~when1.zero) | (~select.one & ~when0.zero);
    Bit can0 = (~select.zero & ~when1.one) | (~select.one & ~when0.one);
    return Rails{~can0, ~can1};
}

Rails r_eval(const Expr &expr, const Rails *inputs) {
    Rails stack[64];
    int top = 0;
    for (int op : expr.code) {
        switch (op) {
            case OP_NOT: stack[top - 1] = r_not(stack[top - 1]); break;
            case OP_AND: top--; stack[top - 1] = r_and(stack[top - 1], stack[top]); break;
            case OP_OR: top--; stack[top - 1] = r_or(stack[top - 1], stack[top]); break;
            case OP_XOR: top--; stack[top - 1] = r_xor(stack[top - 1], stack[top]); break;
            case OP_ZERO: stack[top++] = r_const(0); break;
            case OP_ONE: stack[top++] = r_const(1); break;
            default: stack[top++] = inputs[op]; break;
        }
    }
    return stack[0];
}

Rails r_async(const CellModel &cm, const Rails *pins, Rails var) {
    if (cm.clear.empty() && cm.preset.empty()) return var;
    Rails clear = cm.clear.empty() ? r_const(0) : r_eval(cm.clear, pins);
    Rails preset = cm.preset.empty() ? r_const(0) : r_eval(cm.preset, pins);
    Bit c0 = ~clear.one, c1 = ~clear.zero, p0 = ~preset.one, p1 = ~preset.zero;
    Bit both1 = cm.clear_preset == 0 ? FALSE : TRUE;
    Bit both0 = cm.clear_preset == 1 ? FALSE : TRUE;
    Bit can1 = (c0 & p0 & ~var.zero) | (c0 & p1) | (c1 & p1 & both1);
    Bit can0 = (c0 & p0 & ~var.one) | (c1 & p0) | (c1 & p1 & both0);
    return Rails{~can0, ~can1};
}

// the same function as compute_gate, over literals
Rails r_gate(const Model &model, const Gate &gate, Rails *inputs) {
    const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
    switch (gate.kind) {
        case G_COMB: return r_eval(cm.outputs[gate.expr_pin], inputs);
        case G_FFVAR: return r_async(cm, inputs, inputs[cm.pins]);
        case G_LATCH: return r_mux(r_eval(cm.enable, inputs), r_eval(cm.data, inputs), inputs[cm.pins]);
        case G_NEXT: {
            int k = cm.pins;
            if (cm.plain_scan) {
                Rails data = r_mux(inputs[cm.pin_se], inputs[cm.pin_si], inputs[cm.pin_d]);
                if (cm.var_inverted_from_si) data = r_not(data);
                Rails var = inputs[2 * k];
                Rails clock_low = inputs[cm.pin_clock], clock_high = inputs[k + cm.pin_clock];
                Bit rise_possible = ~clock_low.one & ~clock_high.zero;
                Bit stay_possible = ~clock_low.zero | ~clock_high.one;
                Bit both = rise_possible & stay_possible;
                Bit can1 = (rise_possible & ~data.zero) | (stay_possible & ~var.zero) | both;
                Bit can0 = (rise_possible & ~data.one) | (stay_possible & ~var.one) | both;
                return Rails{~can0, ~can1};
            }
            Rails *low = inputs;
            Rails *high = inputs + k;
            Rails var = inputs[2 * k];
            Rails saved = low[k];
            low[k] = var;
            Rails next = r_eval(cm.next_state, low);
            Rails clock_low = r_eval(cm.clocked_on, low);
            low[k] = saved;
            Rails clock_high = r_eval(cm.clocked_on, high);
            Bit rise_possible = ~clock_low.one & ~clock_high.zero;
            Bit stay_possible = ~clock_low.zero | ~clock_high.one;
            Bit both = rise_possible & stay_possible;
            Bit can1 = (rise_possible & ~next.zero) | (stay_possible & ~var.zero) | both;
            Bit can0 = (rise_possible & ~next.one) | (stay_possible & ~var.one) | both;
            Rails captured{~can0, ~can1};
            Rails saved_high = high[k];
            high[k] = captured;
            Rails result = r_async(cm, high, captured);
            high[k] = saved_high;
            return result;
        }
    }
    return r_const(2);
}

}  // namespace

struct SatState {
    std::vector<int> node_mark, gate_mark, good_index, bad_index;
    std::vector<Rails> good, bad;
    int serial = 0;
};

SatState *Engine::sat_state() const {
    SatState *state = new SatState;
    state->node_mark.assign(model.nodes, 0);
    state->gate_mark.assign(model.gates.size(), 0);
    state->good_index.assign(model.nodes, -1);
    state->bad_index.assign(model.nodes, -1);
    return state;
}

void Engine::sat_release(SatState *state) const { delete state; }

// the capture frame of one fault as a satisfiability instance, good and
// faulty machine in dual-rail three-valued logic, so that an unknown source
// never yields a detection; 1 test found, -1 unsatisfiable, -2 limit reached
int Engine::sat_search(const Fault &fault, SatState &state, const std::vector<char> &can_set, const std::vector<Word> &frame,
                       const std::vector<uint8_t> &source_kind, std::vector<std::pair<int, int>> &cube, int &involved) const {
    cube.clear();
    involved = 0;
    bool is_output_port = fault.cell < 0 && !netlist.ports[fault.pin].input;
    if (is_output_port && !strobed[fault.pin]) {
        involved = 16;
        return -1;
    }
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    state.serial += 2;
    int in_cone = state.serial, in_fanin = state.serial + 1;

    // forward cone of the fault, up to the flops' next state
    std::vector<int> forced, cone_gates, stack;
    std::vector<std::pair<int, int>> injected;
    if (is_input) {
        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
            injected.push_back(reader);
            if (state.gate_mark[reader.first] != in_cone) {
                state.gate_mark[reader.first] = in_cone;
                cone_gates.push_back(reader.first);
                stack.push_back(model.gates[reader.first].out);
            }
        }
    } else if (is_output_port) {
        forced.push_back(model.port_node[fault.pin]);
        stack.push_back(forced[0]);
    } else {
        forced = fault_nodes(fault);
        for (int node : forced) stack.push_back(node);
    }
    std::vector<int> cone_nodes;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (state.node_mark[node] == in_cone) continue;
        state.node_mark[node] = in_cone;
        cone_nodes.push_back(node);
        if (cone_nodes.size() > 200000) return -2;
        for (int g : model.fanout[node]) {
            if (state.gate_mark[g] == in_cone) continue;
            state.gate_mark[g] = in_cone;
            cone_gates.push_back(g);
            stack.push_back(model.gates[g].out);
        }
    }
    std::vector<int> strobes;
    for (int node : cone_nodes) {
        if (observed[node]) strobes.push_back(node);
        // a macro's input is no strobe, but the patterns of several captures read behind it
        if (memory_sink[node]) involved |= 1;
    }
    if (strobes.empty()) return -1;

    // fan-in of everything the faulty machine reads, for the good machine
    std::vector<int> good_gates, sources;
    for (int g : cone_gates) {
        const Gate &gate = model.gates[g];
        for (int s = 0; s < gate.count; s++) stack.push_back(model.slots[gate.first + s]);
    }
    for (int node : cone_nodes) stack.push_back(node);
    std::vector<int> visited;
    while (!stack.empty()) {
        int node = stack.back();
        stack.pop_back();
        if (node < 0 || state.good_index[node] == -2 - in_fanin) continue;
        state.good_index[node] = -2 - in_fanin;
        visited.push_back(node);
        if (visited.size() > 400000) {
            for (int v : visited) state.good_index[v] = -1;
            return -2;
        }
        int g = model.node_driver[node];
        // a value that the frame knows with every decision open is a constant
        if (g < 0 || scalar_of(frame[node]) < 2) {
            sources.push_back(node);
            continue;
        }
        good_gates.push_back(g);
        // an instance beyond this size is left aborted: the solver would spend
        // the run's time on a few faults
        if ((long)good_gates.size() > options.sat_gates) {
            for (int v : visited) state.good_index[v] = -1;
            return -2;
        }
        const Gate &gate = model.gates[g];
        for (int s = 0; s < gate.count; s++) stack.push_back(model.slots[gate.first + s]);
    }

    CaDiCaL::Solver solver;
    Builder build;
    build.solver = &solver;
    builder = &build;
    solver.add(1), solver.add(0);
    state.good.clear();
    state.bad.clear();
    auto good_of = [&](int node) -> Rails {
        if (node < 0) return r_const(2);
        int index = state.good_index[node];
        if (index >= 0) return state.good[index];
        return r_const(2);
    };
    auto bad_of = [&](int node) -> Rails {
        if (node >= 0 && state.bad_index[node] >= 0) return state.bad[state.bad_index[node]];
        return good_of(node);
    };
    auto set_good = [&](int node, Rails value) {
        state.good_index[node] = (int)state.good.size();
        state.good.push_back(value);
    };

    // sources: known values of the frame, decisions, or unknown
    for (int node : sources) {
        Word w = frame[node];
        int known = scalar_of(w);
        if (known < 2) {
            set_good(node, r_const(known));
        } else if (node == model.x_node) {
            set_good(node, r_const(2));
        } else if (known < 2) {
            set_good(node, r_const(known));
        } else if (can_set[node]) {
            int v = build.fresh();
            set_good(node, Rails{Bit{v}, Bit{-v}});
        } else {
            involved |= source_kind[node];
            set_good(node, r_const(2));
        }
    }
    std::sort(good_gates.begin(), good_gates.end());
    Rails inputs[64];
    for (int g : good_gates) {
        const Gate &gate = model.gates[g];
        for (int s = 0; s < gate.count; s++) inputs[s] = good_of(model.slots[gate.first + s]);
        // a latch's held value counts only where its enable can be inactive
        if (gate.kind == G_LATCH && model.slots[gate.first + gate.count - 1] == model.x_node) {
            Word known[64];
            for (int s = 0; s < gate.count; s++) {
                int node = model.slots[gate.first + s];
                known[s] = node < 0 ? word_x() : frame[node];
            }
            const CellModel &cm = model.cell_models[model.model_of[gate.cell]];
            if (scalar_of(eval_word(cm.enable, known)) != 1) involved |= 8;
        }
        set_good(gate.out, r_gate(model, gate, inputs));
    }

    // the faulty machine, where it may differ
    std::sort(cone_gates.begin(), cone_gates.end());
    Rails stuck = r_const(fault.stuck);
    for (int node : forced) {
        state.bad_index[node] = (int)state.bad.size();
        state.bad.push_back(stuck);
    }
    for (int g : cone_gates) {
        const Gate &gate = model.gates[g];
        if (std::find(forced.begin(), forced.end(), gate.out) != forced.end()) continue;
        for (int s = 0; s < gate.count; s++) inputs[s] = bad_of(model.slots[gate.first + s]);
        for (auto &entry : injected)
            if (entry.first == g) inputs[entry.second] = stuck;
        state.bad_index[gate.out] = (int)state.bad.size();
        state.bad.push_back(r_gate(model, gate, inputs));
    }

    // a strobe with known and opposite values
    std::vector<int> terms;
    for (int node : strobes) {
        Rails good = good_of(node), bad = bad_of(node);
        int a = build.conjunction(good.one.lit, bad.zero.lit);
        int b = build.conjunction(good.zero.lit, bad.one.lit);
        if (a != -1) terms.push_back(a);
        if (b != -1) terms.push_back(b);
    }
    int result = -1;
    if (!terms.empty()) {
        for (int t : terms) solver.add(t);
        solver.add(0);
        solver.limit("conflicts", options.sat_conflicts);
        int status = solver.solve();
        if (status == 10) {
            result = 1;
            for (int node : sources) {
                if (!can_set[node] || scalar_of(frame[node]) < 2) continue;
                int v = state.good[state.good_index[node]].one.lit;
                cube.push_back({node, solver.val(v) > 0 ? 1 : 0});
            }
        } else if (status == 20) {
            result = -1;
        } else {
            result = -2;
        }
    }

    // clear the marks of this instance
    for (int node : visited) state.good_index[node] = -1;
    for (int node : forced) state.bad_index[node] = -1;
    for (int g : cone_gates) state.bad_index[model.gates[g].out] = -1;
    for (int g : good_gates) state.good_index[model.gates[g].out] = -1;
    builder = nullptr;
    return result;
}

// the setup of one memory over three captures, good machine only: a write in
// the first, a read of the same address in the second, and the goal bit of
// the word observed at a strobe in the third, found as the difference between
// the frame and a copy of its fan-out with that bit inverted. The driven
// inputs take one value in every capture, and the resets stay inactive.
int Engine::sat_sequence(const SequenceGoal &goal, std::vector<std::pair<int, int>> &cube, long &size) const {
    cube.clear();
    size = 0;
    const Memory &memory = memories[goal.memory];
    int read = memory.read[goal.bit];
    if (read < 0 || memory.enable < 0 || memory.write < 0) return -1;
    const int frames = 3;
    const long limit = std::max<long>(200000, options.sat_gates * 10);
    CaDiCaL::Solver solver;
    Builder build;
    build.solver = &solver;
    builder = &build;
    solver.add(1), solver.add(0);
    uint64_t mix = goal.seed * 0x9E3779B97F4A7C15ull + 1;
    auto coin = [&]() {
        mix ^= mix << 13, mix ^= mix >> 7, mix ^= mix << 17;
        return (mix >> 11) & 1;
    };
    std::vector<std::unordered_map<int, Rails>> value(frames);
    std::unordered_map<int, int> port_var;
    std::vector<std::pair<int, int>> decisions;  // node, variable
    auto fresh = [&](int node) {
        int v = build.fresh();
        solver.phase(coin() ? v : -v);
        decisions.push_back({node, v});
        return Rails{Bit{v}, Bit{-v}};
    };
    bool overflow = false;
    // value of a source, or false with the frame and node it waits for
    auto source = [&](int f, int n, Rails &out, int &wait_frame, int &wait_node) -> bool {
        if (n == model.const_nodes[0]) return out = r_const(0), true;
        if (n == model.const_nodes[1]) return out = r_const(1), true;
        if (n == model.x_node) return out = r_const(2), true;
        int ff = ff_of_state_node[n];
        if (ff >= 0) {
            if (f > 0) {
                auto it = value[f - 1].find(model.ff_next[ff]);
                if (it == value[f - 1].end()) return wait_frame = f - 1, wait_node = model.ff_next[ff], false;
                return out = it->second, true;
            }
            if (scan_cell_of[ff] >= 0) return out = fresh(n), true;
            return out = r_const(load_constant[ff]), true;
        }
        int port = port_of_node[n];
        if (port >= 0) {
            switch (role[port]) {
                case ROLE_CLOCK: return out = r_const(n == model.port_node_high[port] ? 1 : 0), true;
                case ROLE_HOLD: return out = r_const(hold_value[port]), true;
                case ROLE_SCAN_ENABLE: return out = r_const(0), true;
                case ROLE_RESET: return out = r_const(driven[port] ? 1 : 2), true;
                default: break;
            }
            if (!driven[port]) return out = r_const(2), true;
            auto it = port_var.find(port);
            if (it != port_var.end()) return out = Rails{Bit{it->second}, Bit{-it->second}}, true;
            Rails r = fresh(n);
            port_var[port] = r.one.lit;
            return out = r, true;
        }
        if (f == frames - 1) {
            for (size_t j = 0; j < memory.read.size(); j++)
                if (memory.read[j] == n) {
                    int data = memory.data[j];
                    if (data < 0) return out = r_const(2), true;
                    auto it = value[0].find(data);
                    if (it == value[0].end()) return wait_frame = 0, wait_node = data, false;
                    return out = it->second, true;
                }
        }
        return out = r_const(2), true;
    };
    auto eval = [&](int frame, int node) -> Rails {
        if (node < 0) return r_const(2);
        auto found = value[frame].find(node);
        if (found != value[frame].end()) return found->second;
        std::vector<std::pair<int, int>> stack{{frame, node}};
        Rails inputs[64];
        while (!stack.empty() && !overflow) {
            int f = stack.back().first, n = stack.back().second;
            if (value[f].count(n)) {
                stack.pop_back();
                continue;
            }
            int g = model.node_driver[n];
            if (g < 0) {
                Rails out;
                int wait_frame = 0, wait_node = 0;
                if (source(f, n, out, wait_frame, wait_node)) {
                    value[f][n] = out;
                    size++;
                    stack.pop_back();
                } else {
                    stack.push_back({wait_frame, wait_node});
                }
                continue;
            }
            const Gate &gate = model.gates[g];
            bool ready = true;
            for (int s = 0; s < gate.count; s++) {
                int input = model.slots[gate.first + s];
                if (input >= 0 && !value[f].count(input)) {
                    stack.push_back({f, input});
                    ready = false;
                }
            }
            if (!ready) continue;
            for (int s = 0; s < gate.count; s++) {
                int input = model.slots[gate.first + s];
                inputs[s] = input < 0 ? r_const(2) : value[f][input];
            }
            value[f][n] = r_gate(model, gate, inputs);
            stack.pop_back();
            if (++size > limit) overflow = true;
        }
        if (overflow) return r_const(2);
        return value[frame][node];
    };
    auto require = [&](Bit bit) {
        solver.add(bit.lit);
        solver.add(0);
    };

    // a write, then a read of the same address, each on a clean clock edge
    for (int f = 0; f < 2; f++) {
        require(eval(f, memory.clock_low).zero);
        require(eval(f, memory.clock_high).one);
        require(eval(f, memory.enable).one);
        require(f == 0 ? eval(f, memory.write).one : eval(f, memory.write).zero);
    }
    for (size_t i = 0; i < memory.address.size(); i++) {
        Rails first = eval(0, memory.address[i]), second = eval(1, memory.address[i]);
        int same_one = build.conjunction(first.one.lit, second.one.lit);
        int same_zero = build.conjunction(first.zero.lit, second.zero.lit);
        solver.add(same_one), solver.add(same_zero), solver.add(0);
        if (goal.address >= 0) require((goal.address >> i & 1) ? first.one : first.zero);
    }

    // the word's bit observed in the third capture
    Rails good = eval(frames - 1, read);
    std::unordered_map<int, Rails> flipped;
    flipped[read] = r_not(good);
    std::vector<int> cone, stack{read};
    std::unordered_map<int, char> in_cone;
    while (!stack.empty() && !overflow) {
        int node = stack.back();
        stack.pop_back();
        for (int g : model.fanout[node]) {
            if (in_cone.count(g)) continue;
            in_cone[g] = 1;
            cone.push_back(g);
            if ((long)cone.size() > limit / 4) overflow = true;
            stack.push_back(model.gates[g].out);
        }
    }
    std::sort(cone.begin(), cone.end());
    std::vector<int> terms;
    Rails inputs[64];
    for (int g : cone) {
        if (overflow) break;
        const Gate &gate = model.gates[g];
        for (int s = 0; s < gate.count; s++) {
            int input = model.slots[gate.first + s];
            auto it = input < 0 ? flipped.end() : flipped.find(input);
            inputs[s] = it != flipped.end() ? it->second : eval(frames - 1, input);
        }
        Rails bad = r_gate(model, gate, inputs);
        flipped[gate.out] = bad;
        if (!observed[gate.out]) continue;
        Rails base = eval(frames - 1, gate.out);
        int a = build.conjunction(base.one.lit, bad.zero.lit);
        int b = build.conjunction(base.zero.lit, bad.one.lit);
        if (a != -1) terms.push_back(a);
        if (b != -1) terms.push_back(b);
    }
    if (overflow) {
        builder = nullptr;
        return -2;
    }
    if (terms.empty()) {
        builder = nullptr;
        return -1;
    }
    for (int t : terms) solver.add(t);
    solver.add(0);
    solver.limit("conflicts", (int)std::min<long>(options.sat_conflicts * 4, 1000000000L));
    int status = solver.solve();
    int result = status == 10 ? 1 : status == 20 ? -1 : -2;
    if (result == 1)
        for (auto &entry : decisions) cube.push_back({entry.first, solver.val(entry.second) > 0 ? 1 : 0});
    builder = nullptr;
    return result;
}

}  // namespace atpg
