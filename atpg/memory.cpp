#include <algorithm>
#include <atomic>
#include <chrono>
#include <thread>

#include "engine.hpp"
#include "scratch.hpp"

namespace atpg {

namespace {

inline int lane_bit(Word w, int b) { return (w.one >> b & 1) ? 1 : (w.zero >> b & 1) ? 0 : 2; }

inline void set_lane(Word &w, int b, int v) {
    uint64_t bit = 1ull << b;
    w.one &= ~bit;
    w.zero &= ~bit;
    if (v == 1) w.one |= bit;
    else if (v == 0) w.zero |= bit;
}

struct Mix {
    uint64_t state;
    explicit Mix(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x7F4A7C159E3779B9ull) {}
    uint64_t next() {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
};

}  // namespace

void Engine::find_memories() {
    memory_of_cell.assign(netlist.cells.size(), -1);
    memory_sink.assign(model.nodes, 0);
    int plain = 0;
    for (size_t c = 0; c < netlist.cells.size(); c++) {
        const Cell &cell = netlist.cells[c];
        const LibCell &lib = *cell.lib;
        if (lib.kind != CELL_MACRO) continue;
        for (size_t pin = 0; pin < cell.nets.size(); pin++)
            if (cell.nets[pin] >= 0 && lib.pins[pin].direction == DIR_INPUT) {
                memory_sink[model.node_low[cell.nets[pin]]] = 1;
                memory_sink[model.node_high[cell.nets[pin]]] = 1;
            }
        Memory memory;
        memory.cell = (int)c;
        memory.clock_pin = lib.find("clk");
        memory.enable_pin = lib.find("ce_in");
        memory.write_pin = lib.find("we_in");
        bool complete = lib.memory_address > 0 && lib.memory_address <= 16 && lib.memory_word > 0 && memory.clock_pin >= 0 &&
                        memory.enable_pin >= 0 && memory.write_pin >= 0;
        for (int i = 0; complete && i < lib.memory_address; i++) {
            memory.address_pin.push_back(lib.find("addr_in[" + std::to_string(i) + "]"));
            complete = memory.address_pin.back() >= 0;
        }
        for (int i = 0; complete && i < lib.memory_word; i++) {
            memory.data_pin.push_back(lib.find("wd_in[" + std::to_string(i) + "]"));
            memory.read_pin.push_back(lib.find("rd_out[" + std::to_string(i) + "]"));
            complete = memory.data_pin.back() >= 0 && memory.read_pin.back() >= 0;
        }
        if (!complete) {
            plain++;
            continue;
        }
        auto low = [&](int pin) { return cell.nets[pin] < 0 ? -1 : model.node_low[cell.nets[pin]]; };
        memory.clock_low = low(memory.clock_pin);
        memory.clock_high = cell.nets[memory.clock_pin] < 0 ? -1 : model.node_high[cell.nets[memory.clock_pin]];
        memory.enable = low(memory.enable_pin);
        memory.write = low(memory.write_pin);
        for (int pin : memory.address_pin) memory.address.push_back(low(pin));
        for (int pin : memory.data_pin) memory.data.push_back(low(pin));
        for (int pin : memory.read_pin) memory.read.push_back(low(pin));
        memory_of_cell[c] = (int)memories.size();
        memories.push_back(memory);
    }

    // memories that read each node, so that a faulty value there steps them again
    std::vector<std::vector<int>> readers(model.nodes);
    for (size_t m = 0; m < memories.size(); m++) {
        const Memory &memory = memories[m];
        std::vector<int> nodes{memory.clock_low, memory.clock_high, memory.enable, memory.write};
        nodes.insert(nodes.end(), memory.address.begin(), memory.address.end());
        nodes.insert(nodes.end(), memory.data.begin(), memory.data.end());
        for (int node : nodes)
            if (node >= 0 && (readers[node].empty() || readers[node].back() != (int)m)) readers[node].push_back((int)m);
    }
    memory_input_first.assign(model.nodes + 1, 0);
    memory_input_list.clear();
    for (int node = 0; node < model.nodes; node++) {
        memory_input_first[node] = (int)memory_input_list.size();
        memory_input_list.insert(memory_input_list.end(), readers[node].begin(), readers[node].end());
    }
    memory_input_first[model.nodes] = (int)memory_input_list.size();

    ff_of_next_node.assign(model.nodes, -1);
    ff_of_state_node.assign(model.nodes, -1);
    for (size_t f = 0; f < model.ff_cells.size(); f++) {
        ff_of_next_node[model.ff_next[f]] = (int)f;
        ff_of_state_node[model.ff_state[f]] = (int)f;
    }
    port_of_node.assign(model.nodes, -1);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (netlist.ports[p].input) {
            port_of_node[model.port_node[p]] = (int)p;
            port_of_node[model.port_node_high[p]] = (int)p;
        }
    observed_port.assign(model.nodes, 0);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (!netlist.ports[p].input && strobed[p]) observed_port[model.port_node[p]] = 1;
    say("memories: %zu macros modelled as memories, %d without a memory model\n", memories.size(), plain);
}

// one clock edge of a memory in every lane of the mask. Words written in a
// known cycle at a known address are kept; anything less certain makes the
// words that it may reach, and the output, unknown. The output is also made
// unknown by a write, since the views do not say whether it holds.
void Engine::step_memory(const Memory &memory, MemoryState &state, const std::vector<Word> &good, const Scratch *faulty,
                         int stuck_pin, int stuck, uint64_t lanes) const {
    auto value = [&](int node, int pin) -> Word {
        if (pin >= 0 && pin == stuck_pin) return word_const(stuck);
        if (node < 0) return word_x();
        if (faulty && faulty->stamp[node] == faulty->serial) return faulty->faulty[node];
        return good[node];
    };
    Word clock_low = value(memory.clock_low, memory.clock_pin), clock_high = value(memory.clock_high, memory.clock_pin);
    Word enable = value(memory.enable, memory.enable_pin), write = value(memory.write, memory.write_pin);
    size_t width = memory.data.size(), bits = memory.address.size();
    std::vector<Word> address(bits), data(width);
    for (size_t i = 0; i < bits; i++) address[i] = value(memory.address[i], memory.address_pin[i]);
    for (size_t i = 0; i < width; i++) data[i] = value(memory.data[i], memory.data_pin[i]);
    for (int b = 0; b < 64; b++) {
        if (!(lanes >> b & 1)) continue;
        MemoryLane &lane = state[b];
        int low = lane_bit(clock_low, b), high = lane_bit(clock_high, b);
        if (low < 2 && high < 2 && !(low == 0 && high == 1)) continue;
        if (low != 0 || high != 1) {
            lane.words.clear();
            lane.read.clear();
            continue;
        }
        int ce = lane_bit(enable, b), we = lane_bit(write, b);
        if (ce == 0) continue;
        int known = 0, value_bits = 0;
        for (size_t i = 0; i < bits; i++) {
            int v = lane_bit(address[i], b);
            if (v < 2) known |= 1 << i, value_bits |= v << i;
        }
        bool full = known == (1 << bits) - 1;
        bool sure_write = ce == 1 && we == 1 && full;
        bool sure_read = ce == 1 && we == 0 && full;
        if (we != 0) {
            if (sure_write) {
                std::vector<uint8_t> word(width);
                for (size_t i = 0; i < width; i++) word[i] = (uint8_t)lane_bit(data[i], b);
                auto it = std::lower_bound(lane.words.begin(), lane.words.end(), std::make_pair(value_bits, std::vector<uint8_t>()),
                                           [](const auto &a, const auto &z) { return a.first < z.first; });
                if (it != lane.words.end() && it->first == value_bits) it->second = word;
                else lane.words.insert(it, {value_bits, word});
            } else {
                lane.words.erase(std::remove_if(lane.words.begin(), lane.words.end(),
                                                [&](const auto &entry) { return (entry.first & known) == value_bits; }),
                                 lane.words.end());
            }
        }
        lane.read.clear();
        if (sure_read)
            for (auto &entry : lane.words)
                if (entry.first == value_bits) lane.read = entry.second;
    }
}

void Engine::simulate_sequence(const std::vector<const Pattern *> &batch, Sequence &sequence) const {
    int captures = batch.empty() ? 0 : batch[0]->captures;
    sequence.captures = captures;
    sequence.valid = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
    sequence.frames.assign(captures, {});
    sequence.memory.assign(captures + 1, std::vector<MemoryState>(memories.size(), MemoryState(64)));
    for (int k = 0; k < captures; k++) {
        std::vector<Word> &values = sequence.frames[k];
        values.assign(model.nodes, word_x());
        set_capture_sources(values, batch);
        if (k > 0) {
            const std::vector<Word> &before = sequence.frames[k - 1];
            for (size_t f = 0; f < model.ff_cells.size(); f++) values[model.ff_state[f]] = before[model.ff_next[f]];
            for (size_t m = 0; m < memories.size(); m++) {
                const Memory &memory = memories[m];
                const MemoryState &state = sequence.memory[k][m];
                for (size_t j = 0; j < memory.read.size(); j++) {
                    if (memory.read[j] < 0) continue;
                    Word w = word_x();
                    for (int b = 0; b < 64; b++)
                        if (!state[b].read.empty()) set_lane(w, b, state[b].read[j]);
                    values[memory.read[j]] = w;
                }
            }
        }
        simulate(values);
        for (size_t m = 0; m < memories.size(); m++) {
            sequence.memory[k + 1][m] = sequence.memory[k][m];
            step_memory(memories[m], sequence.memory[k + 1][m], values, nullptr, -1, 0, sequence.valid);
        }
    }
}

// a fault through every capture of a sequence: the faulty machine's flops and
// memories that differ at the end of a capture start the next one
uint64_t Engine::fault_sequence(const Fault &fault, const Sequence &sequence, Scratch &scratch) const {
    if (fault.cell < 0 && !netlist.ports[fault.pin].input) {
        if (!strobed[fault.pin]) return 0;
        uint64_t detected = 0;
        for (int k = 0; k < sequence.captures; k++) {
            Word w = sequence.frames[k][model.port_node[fault.pin]];
            detected |= fault.stuck ? w.zero : w.one;
        }
        return detected & sequence.valid;
    }
    bool is_input = fault.cell >= 0 && netlist.cells[fault.cell].lib->pins[fault.pin].direction == DIR_INPUT;
    int fault_memory = fault.cell >= 0 ? memory_of_cell[fault.cell] : -1;
    std::vector<int> forced_nodes;
    if (!is_input) forced_nodes = fault_nodes(fault);
    std::vector<std::pair<int, Word>> carried;  // state nodes of the next capture
    auto override = load_override.find((int)(&fault - faults.data()));
    if (override != load_override.end())
        for (auto &entry : override->second)
            carried.push_back({model.ff_state[entry.first], entry.second < 2 ? word_const(entry.second) : word_x()});
    std::vector<std::pair<int, MemoryState>> diverged;  // memory index, faulty state before this capture
    uint64_t detected = 0;
    auto &heap = scratch.heap;
    Word inputs[64];
    for (int k = 0; k < sequence.captures; k++) {
        const std::vector<Word> &good = sequence.frames[k];
        bool last = k + 1 == sequence.captures;
        const std::vector<char> &seen = last ? observed : observed_port;
        scratch.serial++;
        int serial = scratch.serial;
        heap.clear();
        scratch.changed.clear();
        auto push_fanout = [&](int node) {
            for (int g : model.fanout[node]) {
                if (scratch.queued[g] == serial) continue;
                scratch.queued[g] = serial;
                heap.push_back(g);
                std::push_heap(heap.begin(), heap.end(), std::greater<int>());
            }
        };
        auto set_node = [&](int node, Word w) {
            if (scratch.forced[node] == serial) return;
            if (w_same(w, good[node])) return;
            scratch.faulty[node] = w;
            if (scratch.stamp[node] != serial) scratch.changed.push_back(node);
            scratch.stamp[node] = serial;
            if (seen[node]) detected |= w_diff(good[node], w);
            push_fanout(node);
        };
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
            for (int node : forced_nodes) {
                scratch.forced[node] = serial;
                if (w_same(stuck, good[node])) continue;
                scratch.faulty[node] = stuck;
                if (scratch.stamp[node] != serial) scratch.changed.push_back(node);
                scratch.stamp[node] = serial;
                if (seen[node]) detected |= w_diff(good[node], stuck);
                push_fanout(node);
            }
        }
        for (auto &entry : carried) set_node(entry.first, entry.second);
        for (auto &entry : diverged) {
            const Memory &memory = memories[entry.first];
            for (size_t j = 0; j < memory.read.size(); j++) {
                if (memory.read[j] < 0) continue;
                Word w = word_x();
                for (int b = 0; b < 64; b++)
                    if (!entry.second[b].read.empty()) set_lane(w, b, entry.second[b].read[j]);
                set_node(memory.read[j], w);
            }
        }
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
            if (w_same(result, good[gate.out])) {
                if (scratch.stamp[gate.out] == serial) {
                    // back to the good value after an earlier faulty one
                    scratch.faulty[gate.out] = result;
                }
                continue;
            }
            scratch.faulty[gate.out] = result;
            if (scratch.stamp[gate.out] != serial) scratch.changed.push_back(gate.out);
            scratch.stamp[gate.out] = serial;
            if (seen[gate.out]) detected |= w_diff(good[gate.out], result);
            push_fanout(gate.out);
        }
        if (last) break;

        // what differs at the end of this capture
        carried.clear();
        std::vector<int> touched;
        for (int node : scratch.changed) {
            int f = ff_of_next_node[node];
            if (f >= 0 && !w_same(scratch.faulty[node], good[node])) carried.push_back({model.ff_state[f], scratch.faulty[node]});
            for (int i = memory_input_first[node]; i < memory_input_first[node + 1]; i++) touched.push_back(memory_input_list[i]);
        }
        if (fault_memory >= 0) touched.push_back(fault_memory);
        for (auto &entry : diverged) touched.push_back(entry.first);
        std::sort(touched.begin(), touched.end());
        touched.erase(std::unique(touched.begin(), touched.end()), touched.end());
        std::vector<std::pair<int, MemoryState>> next;
        for (int m : touched) {
            MemoryState state;
            auto it = std::find_if(diverged.begin(), diverged.end(), [&](const auto &entry) { return entry.first == m; });
            state = it != diverged.end() ? it->second : sequence.memory[k][m];
            step_memory(memories[m], state, good, &scratch, m == fault_memory && is_input ? fault.pin : -1, fault.stuck, sequence.valid);
            bool same = true;
            for (int b = 0; b < 64 && same; b++)
                if ((sequence.valid >> b & 1) && !(state[b] == sequence.memory[k + 1][m][b])) same = false;
            if (!same) next.push_back({m, std::move(state)});
        }
        diverged.swap(next);
    }
    return detected & sequence.valid;
}

void Engine::fault_sim_sequence(std::vector<const Pattern *> &batch, std::vector<int> &first_bit, const std::vector<int> &live) {
    Sequence sequence;
    simulate_sequence(batch, sequence);
    first_bit.assign(faults.size(), -1);
    int threads = std::max(1, options.threads);
    std::vector<std::thread> workers;
    for (int t = 0; t < threads; t++) {
        workers.emplace_back([&, t]() {
            Scratch scratch(model);
            size_t from = live.size() * t / threads, to = live.size() * (t + 1) / threads;
            for (size_t i = from; i < to; i++) {
                uint64_t detected = fault_sequence(faults[live[i]], sequence, scratch);
                if (detected) first_bit[live[i]] = __builtin_ctzll(detected);
            }
        });
    }
    for (auto &worker : workers) worker.join();
}

// patterns of three captures for the macros' shadow logic: a word written in
// the first, read in the second and its bits observed in the third, where
// the read data reach flops through the one-cycle read path
void Engine::multi_capture() {
    if (memories.empty()) {
        say("multi-capture: no memory to test\n");
        return;
    }
    auto started = std::chrono::steady_clock::now();
    auto elapsed = [&]() { return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count(); };
    const int captures = 3;
    std::vector<int> column_of(model.nodes, -1), cell_of(model.nodes, -1);
    for (size_t k = 0; k < input_columns.size(); k++) column_of[model.port_node[input_columns[k]]] = (int)k;
    for (size_t i = 0; i < scan_cells.size(); i++) cell_of[model.ff_state[scan_cells[i]]] = (int)i;
    Mix random(options.seed * 0x51ED27FEull + 0xC0FFEEull);
    auto fill = [&](Pattern &pattern) {
        for (auto &bit : pattern.load)
            if (bit > 1) bit = random.next() & 1;
        for (size_t k = 0; k < pattern.force.size(); k++) {
            int port = input_columns[k];
            if (!driven[port]) pattern.force[k] = 2;
            else if (role[port] == ROLE_RESET) pattern.force[k] = 1;
            else if (pattern.force[k] > 1) pattern.force[k] = random.next() & 1;
        }
    };
    auto live_faults = [&]() {
        std::vector<int> live;
        for (int r : representatives) {
            FaultClass cls = faults[r].cls;
            if ((cls == UD || cls == AU || cls == AB || cls == RE) && !shift_relevant[r]) live.push_back(r);
        }
        return live;
    };
    long total = 0, kept_total = 0, redundant_detected = 0;
    auto credit = [&](std::vector<Pattern> &batch) {
        std::vector<const Pattern *> pointers;
        for (auto &pattern : batch) pointers.push_back(&pattern);
        std::vector<int> live = live_faults();
        std::vector<int> first_bit;
        fault_sim_sequence(pointers, first_bit, live);
        std::vector<int> number(64, -1);
        for (int r : live)
            if (first_bit[r] >= 0) number[first_bit[r]] = 1;
        int kept = 0;
        for (int b = 0; b < (int)batch.size(); b++)
            if (number[b] >= 0) {
                patterns.push_back(batch[b]);
                number[b] = (int)patterns.size();
                kept++;
            }
        int found = 0;
        for (int r : live) {
            if (first_bit[r] < 0) continue;
            if (faults[r].cls == RE) {
                say("warning: %s stuck at %d was proved redundant in one capture but is detected in three\n",
                    site_name(faults[r]).c_str(), faults[r].stuck);
                redundant_detected++;
            }
            faults[r].cls = DT;
            faults[r].cause = "multi-capture";
            faults[r].pattern = number[first_bit[r]];
            found++;
        }
        total += found;
        kept_total += kept;
        return std::make_pair(found, kept);
    };

    // random loads first, which suffice on small circuits
    for (int round = 0; round < options.memory_random; round++) {
        std::vector<Pattern> batch(64);
        for (auto &pattern : batch) {
            pattern.captures = captures;
            pattern.load.assign(scan_cells.size(), 2);
            pattern.force.assign(input_columns.size(), 2);
            fill(pattern);
        }
        auto result = credit(batch);
        say("multi-capture random batch %d: %d detected, %d patterns kept (%.1f s)\n", round + 1, result.first, result.second,
            elapsed());
    }

    // then a write and a read of one word of each memory, solved over the three captures
    int quiet = 0;
    for (int round = 0; round < options.memory_rounds && quiet < 3; round++) {
        std::vector<SequenceGoal> goals;
        for (size_t m = 0; m < memories.size(); m++) {
            SequenceGoal goal;
            goal.memory = (int)m;
            goal.bit = (int)(random.next() % memories[m].read.size());
            goal.address = round % 2 ? (int)(random.next() % (1ull << memories[m].address.size())) : -1;
            goal.seed = random.next();
            goals.push_back(goal);
        }
        std::vector<std::vector<std::pair<int, int>>> cubes(goals.size());
        std::vector<int> outcome(goals.size(), 0);
        std::vector<long> sizes(goals.size(), 0);
        std::atomic<size_t> next{0};
        std::vector<std::thread> workers;
        for (int t = 0; t < std::max(1, options.threads); t++)
            workers.emplace_back([&]() {
                for (;;) {
                    size_t i = next++;
                    if (i >= goals.size()) break;
                    outcome[i] = sat_sequence(goals[i], cubes[i], sizes[i]);
                }
            });
        for (auto &worker : workers) worker.join();
        int solved = 0, unsolvable = 0, aborted = 0;
        std::vector<Pattern> batch;
        std::vector<std::vector<int>> owners;
        for (size_t i = 0; i < goals.size(); i++) {
            if (outcome[i] == -1) unsolvable++;
            if (outcome[i] == -2) aborted++;
            if (outcome[i] != 1) continue;
            solved++;
            bool placed = false;
            for (size_t p = 0; p < batch.size() && !placed; p++) {
                Pattern &pattern = batch[p];
                bool compatible = true;
                for (auto &entry : cubes[i]) {
                    uint8_t have = column_of[entry.first] >= 0 ? pattern.force[column_of[entry.first]]
                                                                : pattern.load[cell_of[entry.first]];
                    int want = column_of[entry.first] >= 0 ? entry.second
                                                           : entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                    if (have <= 1 && have != want) compatible = false;
                }
                if (!compatible) continue;
                for (auto &entry : cubes[i]) {
                    if (column_of[entry.first] >= 0) pattern.force[column_of[entry.first]] = entry.second;
                    else pattern.load[cell_of[entry.first]] = entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                }
                owners[p].push_back((int)i);
                placed = true;
            }
            if (!placed && batch.size() < 64) {
                Pattern pattern;
                pattern.captures = captures;
                pattern.load.assign(scan_cells.size(), 2);
                pattern.force.assign(input_columns.size(), 2);
                for (auto &entry : cubes[i]) {
                    if (column_of[entry.first] >= 0) pattern.force[column_of[entry.first]] = entry.second;
                    else pattern.load[cell_of[entry.first]] = entry.second ^ var_inv[scan_cells[cell_of[entry.first]]];
                }
                batch.push_back(pattern);
                owners.push_back({(int)i});
            }
        }
        if (batch.empty()) {
            say("multi-capture round %d: %d goals solved, %d unsolvable, %d aborted, no pattern (%.1f s)\n", round + 1, solved,
                unsolvable, aborted, elapsed());
            quiet++;
            continue;
        }
        for (auto &pattern : batch) fill(pattern);

        // every solved goal must show its read word in the good machine
        int confirmed = 0, unconfirmed = 0;
        {
            std::vector<const Pattern *> pointers;
            for (auto &pattern : batch) pointers.push_back(&pattern);
            Sequence sequence;
            simulate_sequence(pointers, sequence);
            for (size_t p = 0; p < batch.size(); p++)
                for (int i : owners[p]) {
                    const Memory &memory = memories[goals[i].memory];
                    int node = memory.read[goals[i].bit];
                    bool known = node >= 0 && lane_bit(sequence.frames[captures - 1][node], (int)p) < 2;
                    known ? confirmed++ : unconfirmed++;
                }
        }
        if (unconfirmed) say("warning: multi-capture round %d: %d solved goals read an unknown word in simulation\n", round + 1,
                             unconfirmed);
        auto result = credit(batch);
        say("multi-capture round %d: %d goals solved, %d unsolvable, %d aborted, %d confirmed; %d detected, %d patterns kept "
            "(%.1f s)\n",
            round + 1, solved, unsolvable, aborted, confirmed, result.first, result.second, elapsed());
        quiet = result.first < 16 ? quiet + 1 : 0;
    }

    // a macro no longer makes a fault untestable, since these patterns reach
    // behind it; what they leave is undetected
    long reopened = 0;
    for (int r : representatives)
        if (faults[r].cls == AU && faults[r].cause.find("macro") != std::string::npos) {
            faults[r].cls = UD;
            faults[r].cause = "macro: " + faults[r].cause;
            reopened++;
        }
    say("multi-capture: %ld faults detected by %ld patterns, %ld faults that only a macro kept untestable left undetected, "
        "%ld classed redundant in one capture detected (%.1f s)\n",
        total, kept_total, reopened, redundant_detected, elapsed());
}

}  // namespace atpg
