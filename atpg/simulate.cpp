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
    for (size_t f = 0; f < load_constant.size(); f++)
        if (load_constant[f] < 2) values[model.ff_state[f]] = word_const(load_constant[f]);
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
    // a fault that changes an off-chain register's state after the load
    auto override = load_override.find((int)(&fault - faults.data()));
    if (override != load_override.end())
        for (auto &entry : override->second) {
            int node = model.ff_state[entry.first];
            Word w = entry.second < 2 ? word_const(entry.second) : word_x();
            if (w_same(w, good[node])) continue;
            scratch.faulty[node] = w;
            scratch.stamp[node] = serial;
            push_fanout(node);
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
void Engine::fault_sim_batch(std::vector<const Pattern *> &batch, std::vector<int> &first_bit, const std::vector<int> *only) {
    std::vector<Word> good(model.nodes);
    set_capture_sources(good, batch);
    simulate(good);
    uint64_t valid = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
    std::vector<int> live;
    if (only) live = *only;
    else
        for (int r : representatives)
            if ((faults[r].cls == UD || faults[r].cls == AB || faults[r].cls == AU || faults[r].cls == RE) && !shift_relevant[r])
                live.push_back(r);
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

// static compaction: the capture patterns are fault simulated again from the
// last to the first, and a pattern is kept only if it detects a fault that no
// later pattern detects
void Engine::compact() {
    std::vector<int> pending;
    for (int r : representatives)
        if (faults[r].cls == DT) pending.push_back(r);
    size_t before = patterns.size();
    std::vector<char> keep(patterns.size(), 0);
    std::vector<int> credit(faults.size(), -1);
    for (size_t end = patterns.size(); end > 1 && !pending.empty();) {
        size_t begin = end > 65 ? end - 64 : 1;
        std::vector<const Pattern *> batch;
        for (size_t i = end; i > begin; i--) batch.push_back(&patterns[i - 1]);
        std::vector<int> first_bit;
        fault_sim_batch(batch, first_bit, &pending);
        std::vector<int> left;
        for (int r : pending) {
            if (first_bit[r] < 0) {
                left.push_back(r);
                continue;
            }
            size_t index = end - 1 - (size_t)first_bit[r];
            keep[index] = 1;
            credit[r] = (int)index;
        }
        pending.swap(left);
        end = begin;
    }
    if (!pending.empty())
        throw Error("compaction: " + site_name(faults[pending[0]]) + " stuck at " + std::to_string(faults[pending[0]].stuck) +
                    " is detected by no pattern");
    keep[0] = 1;
    std::vector<Pattern> kept;
    for (size_t i = 0; i < patterns.size(); i++)
        if (keep[i]) kept.push_back(patterns[i]);
    patterns.swap(kept);

    // the gate-level proof stops a fault at its first failing pattern, so the
    // credit is the first kept pattern that detects it, not the one that kept it
    for (int r : representatives)
        if (faults[r].cls == DT) pending.push_back(r);
    for (size_t begin = 1; begin < patterns.size() && !pending.empty(); begin += 64) {
        std::vector<const Pattern *> batch;
        for (size_t i = begin; i < std::min(begin + 64, patterns.size()); i++) batch.push_back(&patterns[i]);
        std::vector<int> first_bit;
        fault_sim_batch(batch, first_bit, &pending);
        std::vector<int> left;
        for (int r : pending) {
            if (first_bit[r] < 0) left.push_back(r);
            else faults[r].pattern = (int)(begin + first_bit[r]) + 1;
        }
        pending.swap(left);
    }
    if (!pending.empty())
        throw Error("compaction: " + site_name(faults[pending[0]]) + " stuck at " + std::to_string(faults[pending[0]].stuck) +
                    " is detected by no kept pattern");
    say("compaction: %zu of %zu patterns kept\n", patterns.size(), before);
}

}  // namespace atpg
