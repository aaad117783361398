#pragma once

#include <cstdio>
#include <random>

#include "model.hpp"

namespace atpg {

enum FaultClass : uint8_t { DT, TI, UU, BL, RE, AU, AB, UD };
extern const char *CLASS_NAMES[8];

struct Fault {
    int cell = -1;  // -1 for a port fault
    int pin = 0;    // library pin, or port index
    int stuck = 0;
    FaultClass cls = UD;
    int rep = 0;
    int pattern = -1;
    int block = 0;
    std::string cause;
};

struct Options {
    std::string top;
    std::vector<std::string> netlists, liberties;
    std::string protocol = "stated";
    uint64_t seed = 1;
    int threads = 1;
    std::string out;
    std::vector<std::string> clocks;
    std::vector<std::pair<std::string, int>> holds;
    std::string scan_enable = "scan_en";
    std::vector<std::string> resets;
    std::vector<std::string> controls;  // driven and strobed in both protocols
    std::vector<std::string> unstrobed;  // outputs never strobed
    std::string scan_in = "scan_in", scan_out = "scan_out";
    int random_batches = 100;
    int backtracks = 256;
    long evaluations = 20000;
    long target_limit = -1;
    double reset_probability = 0.125;
    int shift_windows = 16;
    int shift_patterns = 16;
    bool compaction = true;
    long sat_conflicts = 10000;
    long sat_gates = 20000;
    int memory_rounds = 96;
    int memory_random = 2;
};

struct Injection {
    int slot;  // gate input, or -1 for the output
    uint64_t mask;
    int stuck;
};

struct ShiftFrame;
struct SatState;
struct ShiftWindow;

struct ChainCell {
    int ff;  // index into Model::ff_cells
    int in_parity, out_parity;
};

struct Chain {
    int index;
    int scan_in_port, scan_out_port;
    std::vector<ChainCell> cells;  // position 1 first
    std::vector<int> latches;      // flat cells
};

struct Pattern {
    bool chain = false;
    int captures = 1;
    std::vector<uint8_t> load;   // by scan cell (global order), stored values
    std::vector<uint8_t> force;  // by input column, 0 1 or 2 (X), the same in every capture
    std::vector<uint8_t> measure, unload;
    std::vector<std::vector<uint8_t>> measures;  // by capture, where there is more than one
};

// a macro with a memory group and the pins of the kit's RAMs
struct Memory {
    int cell = -1;
    int clock_pin = -1, enable_pin = -1, write_pin = -1;
    std::vector<int> address_pin, data_pin, read_pin;
    int clock_low = -1, clock_high = -1, enable = -1, write = -1;  // nodes
    std::vector<int> address, data, read;                          // nodes, -1 where open
};

// one macro in one lane: the words written since the load, each bit 0, 1 or
// 2 (unknown), sorted by address; every other word is unknown
struct MemoryLane {
    std::vector<std::pair<int, std::vector<uint8_t>>> words;
    std::vector<uint8_t> read;  // empty while the output is unknown
    bool operator==(const MemoryLane &other) const { return words == other.words && read == other.read; }
};
using MemoryState = std::vector<MemoryLane>;  // 64 lanes

// the good machine of a batch of patterns with several captures
struct Sequence {
    int captures = 0;
    uint64_t valid = 0;
    std::vector<std::vector<Word>> frames;          // by capture
    std::vector<std::vector<MemoryState>> memory;   // by capture, state before its edge, then after the last
};

struct SequenceGoal {
    int memory = -1;
    int bit = 0;
    int address = -1;  // -1 free
    uint64_t seed = 0;
};

enum PortRole : uint8_t { ROLE_CLOCK, ROLE_HOLD, ROLE_SCAN_ENABLE, ROLE_RESET, ROLE_SCAN_IN, ROLE_SCAN_OUT, ROLE_CONTROL, ROLE_UNSTROBED, ROLE_FUNCTIONAL };

class Engine {
  public:
    Options options;
    Library library;
    VDesign design;
    Netlist netlist;
    Model model;
    FILE *log = nullptr;

    std::vector<PortRole> role;
    std::vector<int> hold_value;
    std::vector<int> input_columns, output_columns;
    std::vector<char> strobed;  // by port
    std::vector<char> driven;   // by port, in capture
    std::vector<Chain> chains;
    std::vector<int> scan_cells;      // ff index, in chain order
    std::vector<int> scan_cell_of;    // by ff, -1 off chain
    std::vector<int> chain_of_ff;     // by ff
    std::vector<int> var_inv;         // by ff: state variable = stored ^ var_inv
    int longest = 0;

    std::vector<Fault> faults;
    std::vector<int> representatives;
    std::vector<Pattern> patterns;

    std::vector<Word> held;        // held-value simulation
    std::vector<Word> shift_values;
    std::vector<uint64_t> chain_mask;
    std::vector<char> se_cone;
    std::vector<char> observed;    // observation nodes of a capture
    std::vector<char> controllable;
    std::vector<char> reach_control;
    std::vector<char> shift_relevant;  // by fault
    std::vector<char> varying_node;    // nodes of the clock network
    std::vector<int8_t> load_constant; // by flop: state of an off-chain register after any load, 2 if unknown
    std::unordered_map<int, std::vector<std::pair<int, int>>> load_override;  // by fault: (flop, state) after a load
    std::vector<Memory> memories;
    std::vector<int> memory_of_cell;            // by flat cell, -1 where not a modelled memory
    std::vector<int> memory_input_first, memory_input_list;  // by node: memories that read it
    std::vector<int> ff_of_next_node;          // by node
    std::vector<int> ff_of_state_node;         // by node
    std::vector<int> port_of_node;             // by node, input ports
    std::vector<char> observed_port;           // strobed outputs, observed in every capture
    std::vector<char> memory_sink;             // nodes that are inputs of a macro

    void run();

  private:
    void assign_roles();
    void trace_chains();
    void build_faults();
    void collapse();
    void classify_static();
    void analyse_shift();
    void make_chain_pattern();
    void shift_test();
    void load_constants();
    void build_frame(ShiftFrame &frame, const std::vector<int> &gate_list,
                     const std::vector<std::vector<Injection>> *gate_inject) const;
    uint64_t run_frame(const ShiftFrame &frame, const ShiftWindow &window, const std::vector<uint8_t> *record, int record_until,
                       const std::vector<std::pair<int, Injection>> *sources,
                       const std::vector<std::pair<int, std::pair<uint64_t, uint64_t>>> *initial, uint64_t goal,
                       const std::vector<std::vector<int>> *expected, std::vector<uint8_t> *record_out,
                       std::vector<std::vector<int>> *outputs_out, std::vector<Word> *final_states) const;
    std::vector<int> frame_gates(uint64_t mask, const std::vector<int> &roots, bool with_data) const;
    void add_injection(const Fault &fault, uint64_t bit, std::vector<std::vector<Injection>> &gate_inject,
                       std::vector<std::pair<int, Injection>> &sources) const;
    std::vector<int> stopped_elements(const Fault &fault) const;
    SatState *sat_state() const;
    void sat_release(SatState *state) const;
    int sat_search(const Fault &fault, SatState &state, const std::vector<char> &can_set, const std::vector<Word> &frame,
                   const std::vector<uint8_t> &source_kind, std::vector<std::pair<int, int>> &cube, int &involved) const;
    void capture_patterns();
    void find_memories();
    void multi_capture();
    void simulate_sequence(const std::vector<const Pattern *> &batch, Sequence &sequence) const;
    void step_memory(const Memory &memory, MemoryState &state, const std::vector<Word> &good, const struct Scratch *faulty,
                     int stuck_pin, int stuck, uint64_t lanes) const;
    uint64_t fault_sequence(const Fault &fault, const Sequence &sequence, struct Scratch &scratch) const;
    void fault_sim_sequence(std::vector<const Pattern *> &batch, std::vector<int> &first_bit, const std::vector<int> &live);
    int sat_sequence(const SequenceGoal &goal, std::vector<std::pair<int, int>> &cube, long &size) const;
    void deterministic();
    void finish_classes();
    void compute_expected();
    void write_patterns();
    void write_faults();
    void write_coverage();

    // small utilities
    std::vector<int> fault_nodes(const Fault &fault) const;
    std::string site_name(const Fault &fault) const;
    void set_capture_sources(std::vector<Word> &values, const std::vector<const Pattern *> &batch) const;
    void simulate(std::vector<Word> &values) const;
    void base_sources_shift(std::vector<Word> &values) const;
    uint64_t fault_simulate(const Fault &fault, const std::vector<Word> &good, uint64_t valid, struct Scratch &scratch) const;
    void fault_sim_batch(std::vector<const Pattern *> &batch, std::vector<int> &first_bit,
                         const std::vector<int> *only = nullptr);
    void compact();
    int podem(const Fault &fault, struct Podem &state, std::vector<std::pair<int, int>> &cube, std::string &cause);
    void say(const char *format, ...);
};

}  // namespace atpg
