#include <algorithm>
#include <chrono>
#include <thread>

#include "engine.hpp"

namespace atpg {

namespace {

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}
    uint64_t next() {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
    double uniform() { return (next() >> 11) * (1.0 / 9007199254740992.0); }
};

}  // namespace

void Engine::capture_patterns() {
    observed.assign(model.nodes, 0);
    for (size_t p = 0; p < netlist.ports.size(); p++)
        if (!netlist.ports[p].input && strobed[p]) observed[model.port_node[p]] = 1;
    for (int ff : scan_cells) observed[model.ff_next[ff]] = 1;

    Random random(options.seed);
    int quiet = 0;
    for (int batch_index = 0; batch_index < options.random_batches; batch_index++) {
        std::vector<Pattern> batch(64);
        for (auto &pattern : batch) {
            pattern.load.resize(scan_cells.size());
            for (size_t i = 0; i < scan_cells.size(); i += 64) {
                uint64_t bits = random.next();
                for (size_t j = i; j < std::min(scan_cells.size(), i + 64); j++) pattern.load[j] = (bits >> (j - i)) & 1;
            }
            pattern.force.resize(input_columns.size());
            for (size_t k = 0; k < input_columns.size(); k++) {
                int port = input_columns[k];
                if (!driven[port]) {
                    pattern.force[k] = 2;
                } else if (role[port] == ROLE_RESET) {
                    pattern.force[k] = random.uniform() < options.reset_probability ? 0 : 1;
                } else {
                    pattern.force[k] = random.next() & 1;
                }
            }
        }
        std::vector<const Pattern *> pointers;
        for (auto &pattern : batch) pointers.push_back(&pattern);
        std::vector<int> first_bit;
        fault_sim_batch(pointers, first_bit);
        std::vector<int> number(64, -1);
        int found = 0;
        for (int r : representatives) {
            if (first_bit[r] < 0) continue;
            int bit = first_bit[r];
            if (number[bit] < 0) {
                patterns.push_back(batch[bit]);
                number[bit] = (int)patterns.size();
            }
            faults[r].cls = DT;
            faults[r].pattern = number[bit];
            found++;
        }
        // patterns kept in the order of the batch, so number them again by bit
        std::vector<int> bits;
        for (int b = 0; b < 64; b++)
            if (number[b] >= 0) bits.push_back(b);
        int base = (int)patterns.size() - (int)bits.size();
        std::vector<int> renumber(64, -1);
        for (size_t i = 0; i < bits.size(); i++) {
            renumber[bits[i]] = base + (int)i + 1;
            patterns[base + i] = batch[bits[i]];
        }
        for (int r : representatives)
            if (first_bit[r] >= 0) faults[r].pattern = renumber[first_bit[r]];
        int live = 0;
        for (int r : representatives) live += faults[r].cls == UD;
        say("random batch %d: %d detected, %zu patterns kept, %d left\n", batch_index + 1, found, patterns.size(), live);
        quiet = found < std::max<int>(8, (int)representatives.size() / 20000) ? quiet + 1 : 0;
        if (quiet >= 3) break;
    }
}

}  // namespace atpg
