#include <algorithm>
#include <atomic>
#include <queue>
#include <thread>

#include "engine.hpp"
#include "scratch.hpp"

namespace atpg {

static inline Word force_bits(Word value, uint64_t mask, int stuck) {
    if (stuck) return Word{value.one | mask, value.zero & ~mask};
    return Word{value.one & ~mask, value.zero | mask};
}

void Engine::set_capture_sources(std::vector<Word> &values, const std::vector<const Pattern *> &batch) const {
    std::fill(values.begin(), values.end(), word_x());
    values[model.const_nodes[0]] = word_const(0);
    values[model.const_nodes[1]] = word_const(1);
    for (size_t p = 0; p < netlist.ports.size(); p++) {
        if (!netlist.ports[p].input) continue;
        if (role[p] == ROLE_CLOCK) {
            values[model.port_node[p]] = word_const(0);
            values[model.port_node_high[p]] = word_const(1);
        } else if (role[p] == ROLE_HOLD) {
            values[model.port_node[p]] = word_const(hold_value[p]);
        } else if (role[p] == ROLE_SCAN_ENABLE) {
            values[model.port_node[p]] = word_const(0);
        }
    }
    for (size_t k = 0; k < input_columns.size(); k++) {
        Word word{0, 0};
        for (size_t b = 0; b < batch.size(); b++) {
            uint8_t v = batch[b]->force[k];
            if (v == 1) word.one |= 1ull << b;
            else if (v == 0) word.zero |= 1ull << b;
        }
        values[model.port_node[input_columns[k]]] = word;
    }
    for (size_t i = 0; i < scan_cells.size(); i++) {
        int ff = scan_cells[i];
        Word word{0, 0};
        for (size_t b = 0; b < batch.size(); b++) {
            uint8_t v = batch[b]->load[i];
            if (v > 1) continue;
            if (v ^ var_inv[ff]) word.one |= 1ull << b;
            else word.zero |= 1ull << b;
        }
        values[model.ff_state[ff]] = word;
    }
}

uint64_t Engine::fault_simulate(const Fault &fault, const std::vector<Word> &good, uint64_t valid, Scratch &scratch) const {
    if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
        if (!strobed[fault.pin]) return 0;
        Word w = good[model.port_node[fault.pin]];
        return (fault.stuck ? w.zero : w.one) & valid;
    }
    scratch.serial++;
    int serial = scratch.serial;
    uint64_t detected = 0;
    auto &heap = scratch.heap;
    heap.clear();
    auto push_fanout = [&](int node) {
        for (int g : model.fanout[node]) {
            if (scratch.queued[g] == serial) continue;
            scratch.queued[g] = serial;
            heap.push_back(g);
            std::push_heap(heap.begin(), heap.end(), std::greater<int>());
        }
    };
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    scratch.injected.clear();
    if (is_input) {
        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
            scratch.injected.push_back(reader);
            scratch.inject_stamp[reader.first] = serial;
            if (scratch.queued[reader.first] != serial) {
                scratch.queued[reader.first] = serial;
                heap.push_back(reader.first);
                std::push_heap(heap.begin(), heap.end(), std::greater<int>());
            }
        }
    } else {
        Word stuck = word_const(fault.stuck);
        for (int node : fault_nodes(fault)) {
            scratch.forced[node] = serial;
            if (w_same(stuck, good[node])) continue;
            scratch.faulty[node] = stuck;
            scratch.stamp[node] = serial;
            if (observed[node]) detected |= w_diff(good[node], stuck);
            push_fanout(node);
        }
    }
    Word inputs[64];
    while (!heap.empty()) {
        std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
        int g = heap.back();
        heap.pop_back();
        const Gate &gate = model.gates[g];
        if (scratch.forced[gate.out] == serial) continue;
        for (int s = 0; s < gate.count; s++) {
            int node = model.slots[gate.first + s];
            inputs[s] = node < 0 ? word_x() : scratch.stamp[node] == serial ? scratch.faulty[node] : good[node];
        }
        if (scratch.inject_stamp[g] == serial)
            for (auto &entry : scratch.injected)
                if (entry.first == g) inputs[entry.second] = word_const(fault.stuck);
        Word result = compute_gate(model, gate, inputs);
        if (w_same(result, good[gate.out])) continue;
        scratch.faulty[gate.out] = result;
        scratch.stamp[gate.out] = serial;
        if (observed[gate.out]) detected |= w_diff(good[gate.out], result);
        push_fanout(gate.out);
    }
    return detected & valid;
}

// simulate every undetected collapsed fault against a batch; first_bit gets
// the first detecting pattern of the batch for each newly detected fault
void Engine::fault_sim_batch(std::vector<const Pattern *> &batch, std::vector<int> &first_bit) {
    std::vector<Word> good(model.nodes);
    set_capture_sources(good, batch);
    simulate(good);
    uint64_t valid = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
    std::vector<int> live;
    for (int r : representatives)
        if (faults[r].cls == UD || faults[r].cls == AB || faults[r].cls == AU || faults[r].cls == RE) live.push_back(r);
    first_bit.assign(faults.size(), -1);
    int threads = std::max(1, options.threads);
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&, t]() {
            Scratch scratch(model);
            size_t from = live.size() * t / threads, to = live.size() * (t + 1) / threads;
            for (size_t i = from; i < to; i++) {
                uint64_t detected = fault_simulate(faults[live[i]], good, valid, scratch);
                if (detected) first_bit[live[i]] = __builtin_ctzll(detected);
            }
        });
    }
    for (auto &worker : workers) worker.join();
}

void Engine::base_sources_shift(std::vector<Word> &values) const {
    values[model.const_nodes[0]] = word_const(0);
    values[model.const_nodes[1]] = word_const(1);
    for (size_t p = 0; p < netlist.ports.size(); p++) {
        if (!netlist.ports[p].input) continue;
        switch (role[p]) {
            case ROLE_CLOCK:
                values[model.port_node[p]] = word_const(0);
                values[model.port_node_high[p]] = word_const(1);
                break;
            case ROLE_HOLD: values[model.port_node[p]] = word_const(hold_value[p]); break;
            case ROLE_SCAN_ENABLE: values[model.port_node[p]] = word_const(1); break;
            case ROLE_RESET: values[model.port_node[p]] = word_const(1); break;
            default: break;
        }
    }
}

void Engine::make_chain_pattern() {
    Pattern chain;
    chain.chain = true;
    chain.load.assign(scan_cells.size(), 0);
    for (size_t c = 0; c < chains.size(); c++) {
        int base = 0;
        for (size_t k = 0; k < c; k++) base += (int)chains[k].cells.size();
        for (size_t p = 0; p < chains[c].cells.size(); p++) chain.load[base + p] = (p / 2) & 1;
    }
    // the tester holds every driven input steady through the chain test
    chain.force.assign(input_columns.size(), 2);
    for (size_t k = 0; k < input_columns.size(); k++) {
        int port = input_columns[k];
        if (!driven[port] || role[port] == ROLE_SCAN_IN) continue;
        chain.force[k] = role[port] == ROLE_RESET ? 1 : 0;
    }
    chain.unload = chain.load;
    patterns.push_back(chain);
}

void Engine::chain_test() {
    const Pattern &chain = patterns.at(0);

    std::vector<int> chain_base(chains.size(), 0);
    for (size_t c = 1; c < chains.size(); c++) chain_base[c] = chain_base[c - 1] + (int)chains[c - 1].cells.size();
    int L = longest;
    auto scan_in_bit = [&](size_t c, int t) -> int {
        int m = (int)chains[c].cells.size();
        int position = L - t + 1;
        if (position > m) return 0;
        return chain.load[chain_base[c] + position - 1] ^ chains[c].cells[position - 1].in_parity;
    };
    auto expected_out = [&](size_t c, int k) -> int {
        int m = (int)chains[c].cells.size();
        if (k > m) return -1;
        return chain.load[chain_base[c] + m - k] ^ chains[c].cells[m - k].out_parity;
    };

    std::vector<int> ff_of_next(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_next[model.ff_next[f]] = (int)f;
    auto gates_for = [&](uint64_t mask, const std::vector<int> &extra_roots) {
        std::vector<char> mark(model.gates.size(), 0);
        for (size_t g = 0; g < model.gates.size(); g++) {
            const Gate &gate = model.gates[g];
            if (gate.kind == G_NEXT) {
                int f = ff_of_next[gate.out];
                mark[g] = chain_of_ff[f] >= 0 && (mask >> chain_of_ff[f] & 1);
            } else {
                mark[g] = (chain_mask[gate.out] & mask) != 0;
            }
        }
        std::vector<int> stack(extra_roots);
        std::vector<char> seen(model.nodes, 0);
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (node < 0 || seen[node]) continue;
            seen[node] = 1;
            int g = model.node_driver[node];
            if (g < 0) continue;
            mark[g] = 1;
            const Gate &gate = model.gates[g];
            for (int s = 0; s < gate.count; s++) stack.push_back(model.slots[gate.first + s]);
        }
        std::vector<int> list;
        for (size_t g = 0; g < mark.size(); g++)
            if (mark[g]) list.push_back((int)g);
        return list;
    };
    uint64_t all = chains.size() == 64 ? ~0ull : ((1ull << chains.size()) - 1);

    struct Injection {
        int slot;
        uint64_t mask;
        int stuck;
    };
    // one shift sequence, L cycles of load and L of unload; the group's gates
    // are copied into a dense local frame, which keeps the loop in the cache
    auto run = [&](const std::vector<int> &gate_list, uint64_t mask, std::vector<Word> &,
                   const std::vector<std::vector<Injection>> *gate_inject, const std::vector<std::pair<int, Injection>> *source_inject,
                   std::vector<std::vector<int>> *record, uint64_t goal, const std::vector<std::vector<int>> *expected) -> uint64_t {
        std::vector<int> local(model.nodes, -1);
        int count = 0;
        auto id = [&](int node) {
            if (node < 0) return -1;
            if (local[node] < 0) local[node] = count++;
            return local[node];
        };
        struct LocalGate {
            int gate, out, first;
            const std::vector<Injection> *inject;
        };
        std::vector<LocalGate> lgates;
        std::vector<int> lslots;
        lgates.reserve(gate_list.size());
        for (int g : gate_list) {
            const Gate &gate = model.gates[g];
            LocalGate entry{g, 0, (int)lslots.size(), nullptr};
            for (int s = 0; s < gate.count; s++) lslots.push_back(id(model.slots[gate.first + s]));
            entry.out = id(gate.out);
            if (gate_inject && !(*gate_inject)[g].empty()) entry.inject = &(*gate_inject)[g];
            lgates.push_back(entry);
        }
        std::vector<std::pair<int, Word>> fixed;
        fixed.push_back({id(model.const_nodes[0]), word_const(0)});
        fixed.push_back({id(model.const_nodes[1]), word_const(1)});
        for (size_t p = 0; p < netlist.ports.size(); p++) {
            if (!netlist.ports[p].input) continue;
            switch (role[p]) {
                case ROLE_CLOCK:
                    fixed.push_back({id(model.port_node[p]), word_const(0)});
                    fixed.push_back({id(model.port_node_high[p]), word_const(1)});
                    break;
                case ROLE_HOLD: fixed.push_back({id(model.port_node[p]), word_const(hold_value[p])}); break;
                case ROLE_SCAN_ENABLE: fixed.push_back({id(model.port_node[p]), word_const(1)}); break;
                case ROLE_RESET: fixed.push_back({id(model.port_node[p]), word_const(1)}); break;
                default: break;
            }
        }
        std::vector<int> flops, state_id, next_id;
        for (size_t f = 0; f < model.ff_cells.size(); f++)
            if (chain_of_ff[f] >= 0 && (mask >> chain_of_ff[f] & 1)) {
                flops.push_back((int)f);
                state_id.push_back(id(model.ff_state[f]));
                next_id.push_back(id(model.ff_next[f]));
            }
        std::vector<int> in_id(chains.size(), -1), out_id(chains.size(), -1);
        for (size_t c = 0; c < chains.size(); c++)
            if (mask >> c & 1) {
                in_id[c] = id(model.port_node[chains[c].scan_in_port]);
                out_id[c] = id(model.port_node[chains[c].scan_out_port]);
            }
        std::vector<std::pair<int, Injection>> lsources;
        if (source_inject)
            for (auto &entry : *source_inject) lsources.push_back({id(entry.first), entry.second});
        std::vector<std::pair<int, Word>> load_inputs, unload_inputs;
        for (size_t k = 0; k < input_columns.size(); k++) {
            int port = input_columns[k];
            if (role[port] == ROLE_SCAN_IN || role[port] == ROLE_RESET) continue;
            int node = model.port_node[port];
            if (local[node] < 0) continue;
            uint8_t now = chain.force[k];
            uint8_t then = patterns.size() > 1 ? patterns[1].force[k] : 2;
            load_inputs.push_back({local[node], now > 1 ? word_x() : word_const(now)});
            unload_inputs.push_back({local[node], then > 1 ? word_x() : word_const(then)});
        }
        std::vector<Word> values(count, word_x());
        std::vector<Word> state(flops.size(), word_x());
        uint64_t detected = 0;
        Word inputs[64];
        for (int t = 1; t <= 2 * L; t++) {
            for (auto &entry : fixed) values[entry.first] = entry.second;
            for (auto &entry : t <= L ? load_inputs : unload_inputs) values[entry.first] = entry.second;
            for (size_t c = 0; c < chains.size(); c++)
                if (in_id[c] >= 0) values[in_id[c]] = t <= L ? word_const(scan_in_bit(c, t)) : word_x();
            for (size_t i = 0; i < flops.size(); i++) values[state_id[i]] = state[i];
            for (auto &entry : lsources)
                values[entry.first] = force_bits(values[entry.first], entry.second.mask, entry.second.stuck);
            for (const LocalGate &entry : lgates) {
                const Gate &gate = model.gates[entry.gate];
                for (int s = 0; s < gate.count; s++) {
                    int node = lslots[entry.first + s];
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
                if (out_id[c] < 0) continue;
                Word out = values[out_id[c]];
                if (record) (*record)[c].push_back((out.one & 1) ? 1 : (out.zero & 1) ? 0 : 2);
                if (expected && t > L) {
                    int e = (*expected)[c][t - 1];
                    int k = t - L;
                    if (e < 2 && k <= (int)chains[c].cells.size()) detected |= e ? out.zero : out.one;
                }
            }
            for (size_t i = 0; i < flops.size(); i++) state[i] = values[next_id[i]];
            if (t == L && record) {
                // the load must leave exactly the chain pattern in every cell
                for (size_t i = 0; i < flops.size(); i++) {
                    int ff = flops[i];
                    Word w = state[i];
                    int stored = (w.one & 1) ? (1 ^ var_inv[ff]) : (w.zero & 1) ? var_inv[ff] : 2;
                    int expect = chain.load[scan_cell_of[ff]];
                    if (stored != expect)
                        throw Error("chain test: the load leaves " + std::to_string(stored) + " in " +
                                    netlist.cells[model.ff_cells[ff]].path + ", not " + std::to_string(expect));
                }
            }
            if (goal && (detected & goal) == goal) break;
        }
        return detected;
    };

    // good machine, with the load and the unload checked against the chain parities
    std::vector<std::vector<int>> good_out(chains.size());
    {
        std::vector<Word> values(model.nodes, word_x());
        std::vector<int> list = gates_for(all, {});
        run(list, all, values, nullptr, nullptr, &good_out, 0, nullptr);
        for (size_t c = 0; c < chains.size(); c++)
            for (int k = 1; k <= (int)chains[c].cells.size(); k++)
                if (good_out[c][L + k - 1] != expected_out(c, k))
                    throw Error("chain test: scan_out of chain " + std::to_string(chains[c].index) + " before unload edge " +
                                std::to_string(k) + " is " + std::to_string(good_out[c][L + k - 1]) + ", not " +
                                std::to_string(expected_out(c, k)));
        say("chain test: load and unload of %zu chains agree with the traced parities\n", chains.size());
    }

    // faulty machines, 64 at a time, grouped by the chains they disturb
    std::vector<int> targets;
    for (int r : representatives)
        if (shift_relevant[r] && faults[r].cls != DT) targets.push_back(r);
    std::vector<uint64_t> mask_of(faults.size(), 0);
    std::vector<std::vector<int>> roots_of(faults.size());
    for (int r : targets) {
        const Fault &fault = faults[r];
        uint64_t mask = 0;
        std::vector<int> start;
        bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
        if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
            mask = chain_mask[model.port_node[fault.pin]];
        } else if (is_input) {
            const CellModel &cm = model.cell_models[model.model_of[fault.cell]];
            const LibCell &lib = *netlist.cells[fault.cell].lib;
            int ff = model.ff_of_cell[fault.cell];
            if (ff >= 0 && chain_of_ff[ff] >= 0) mask |= 1ull << chain_of_ff[ff];
            for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin])
                if (model.gates[reader.first].kind != G_NEXT) {
                    mask |= chain_mask[model.gates[reader.first].out];
                    start.push_back(model.gates[reader.first].out);
                }
            for (size_t c = 0; c < chains.size(); c++)
                for (int latch : chains[c].latches)
                    if (latch == fault.cell) mask |= 1ull << c;
            if (fault.pin == cm.pin_se && ff >= 0) roots_of[r].push_back(model.node_low[netlist.cells[fault.cell].nets[cm.pin_d]]);
            if (fault.pin == cm.pin_se && lib.kind == CELL_ICG)
                for (auto &name : lib.gate_enables)
                    if (name != "SE") roots_of[r].push_back(model.node_low[netlist.cells[fault.cell].nets[lib.find(name)]]);
        } else {
            for (int node : fault_nodes(fault)) {
                mask |= chain_mask[node];
                start.push_back(node);
            }
        }
        // scan enables reached through the scan enable tree
        std::vector<int> stack;
        for (int node : start)
            if (node >= 0 && se_cone[node]) stack.push_back(node);
        std::vector<int> visited;
        while (!stack.empty()) {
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
        mask_of[r] = mask;
    }

    // a fault that turns a scan enable off makes its flop or clock gate read
    // functional logic while shifting, so the chains that feed that logic are simulated too
    {
        std::vector<int> ff_of_state(model.nodes, -1);
        for (size_t f = 0; f < model.ff_cells.size(); f++) ff_of_state[model.ff_state[f]] = (int)f;
        std::vector<int> visited(model.nodes, -1);
        for (int r : targets) {
            if (roots_of[r].empty()) continue;
            std::vector<int> stack(roots_of[r]);
            uint64_t extra = 0;
            while (!stack.empty()) {
                int node = stack.back();
                stack.pop_back();
                if (node < 0 || visited[node] == r) continue;
                visited[node] = r;
                int f = ff_of_state[node];
                if (f >= 0 && chain_of_ff[f] >= 0) extra |= 1ull << chain_of_ff[f];
                int g = model.node_driver[node];
                if (g < 0) continue;
                const Gate &gate = model.gates[g];
                for (int k = 0; k < gate.count; k++) stack.push_back(model.slots[gate.first + k]);
            }
            mask_of[r] |= extra;
        }
    }
    std::stable_sort(targets.begin(), targets.end(), [&](int a, int b) {
        bool many_a = __builtin_popcountll(mask_of[a]) > 1, many_b = __builtin_popcountll(mask_of[b]) > 1;
        if (many_a != many_b) return many_b;
        return mask_of[a] < mask_of[b];
    });
    std::vector<std::vector<int>> groups;
    for (size_t i = 0; i < targets.size();) {
        size_t j = i;
        std::vector<int> group;
        // faults of one chain share a group; faults of several chains join a
        // group while it spans at most four chains, or any number once it spans all
        bool single = __builtin_popcountll(mask_of[targets[i]]) == 1;
        uint64_t span = 0;
        while (j < targets.size() && group.size() < 64) {
            uint64_t mask = mask_of[targets[j]];
            if (single) {
                if (mask != mask_of[targets[i]]) break;
            } else {
                uint64_t joined = span | mask;
                if (!group.empty() && joined != span && __builtin_popcountll(joined) > 4 && joined != all) break;
                span = joined;
            }
            group.push_back(targets[j++]);
        }
        groups.push_back(group);
        i = j;
    }
    say("chain test: %zu faults in %zu groups\n", targets.size(), groups.size());

    std::vector<std::vector<int>> expected(chains.size());
    for (size_t c = 0; c < chains.size(); c++) expected[c] = good_out[c];
    std::vector<char> detected_flag(faults.size(), 0);
    int threads = std::max(1, options.threads);
    std::vector<std::thread> workers;
    std::atomic<size_t> next_group{0};
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&]() {
            std::vector<Word> values(model.nodes, word_x());
            std::vector<std::vector<Injection>> gate_inject(model.gates.size());
            for (;;) {
                size_t index = next_group++;
                if (index >= groups.size()) break;
                auto &group = groups[index];
                uint64_t mask = 0;
                std::vector<int> roots;
                for (int r : group) {
                    mask |= mask_of[r];
                    roots.insert(roots.end(), roots_of[r].begin(), roots_of[r].end());
                }
                std::vector<int> list = gates_for(mask, roots);
                std::vector<std::pair<int, Injection>> sources;
                std::vector<int> touched;
                uint64_t port_detected = 0;
                for (size_t b = 0; b < group.size(); b++) {
                    const Fault &fault = faults[group[b]];
                    uint64_t bit = 1ull << b;
                    if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
                        int port = fault.pin;
                        for (size_t c = 0; c < chains.size(); c++) {
                            if (chains[c].scan_out_port != port) continue;
                            for (int k = 1; k <= (int)chains[c].cells.size(); k++)
                                if (expected[c][L + k - 1] == 1 - fault.stuck) port_detected |= bit;
                        }
                        continue;
                    }
                    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
                    if (is_input) {
                        for (auto &reader : model.pin_readers[model.cell_pin_base[fault.cell] + fault.pin]) {
                            gate_inject[reader.first].push_back(Injection{reader.second, bit, fault.stuck});
                            touched.push_back(reader.first);
                        }
                    } else {
                        for (int node : fault_nodes(fault)) {
                            int g = model.node_driver[node];
                            if (g >= 0) {
                                gate_inject[g].push_back(Injection{-1, bit, fault.stuck});
                                touched.push_back(g);
                            } else {
                                sources.push_back({node, Injection{-1, bit, fault.stuck}});
                            }
                        }
                    }
                }
                uint64_t goal = group.size() == 64 ? ~0ull : ((1ull << group.size()) - 1);
                std::fill(values.begin(), values.end(), word_x());
                uint64_t found = (goal & ~port_detected) == 0 ? 0 : run(list, mask, values, &gate_inject, &sources, nullptr, goal & ~port_detected, &expected);
                found |= port_detected;
                for (size_t b = 0; b < group.size(); b++)
                    if (found >> b & 1) detected_flag[group[b]] = 1;
                for (int g : touched) gate_inject[g].clear();
            }
        });
    }
    for (auto &worker : workers) worker.join();
    int count = 0;
    for (int r : targets)
        if (detected_flag[r]) {
            faults[r].cls = DT;
            faults[r].pattern = 1;
            count++;
        }
    say("chain test: %d of %zu faults detected\n", count, targets.size());
}

}  // namespace atpg
