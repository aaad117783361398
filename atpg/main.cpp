#include <chrono>
#include <cstring>
#include <iostream>
#include <sys/stat.h>

#include "engine.hpp"

using namespace atpg;

namespace {

const char *USAGE =
    "usage: sbr_atpg --top TOP --netlist F.v [...] --liberty F.lib[.gz] [...] --out DIR\n"
    "                [--protocol stated|isolated] [--seed N] [--threads N]\n"
    "                [--clock PORT]... [--hold PORT=0|1]... [--reset PORT]... [--control PORT]... [--unstrobed PORT]...\n"
    "                [--scan-enable PORT] [--scan-in NAME] [--scan-out NAME]\n"
    "                [--random-batches N] [--backtracks N] [--evaluations N] [--target-limit N]\n"
    "                [--shift-windows N] [--shift-patterns N] [--sat-conflicts N]\n"
    "                [--sat-gates N] [--no-compaction] [--memory-rounds N] [--memory-random N]\n";

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

void Engine::run() {
    auto start = std::chrono::steady_clock::now();
    for (size_t slash = options.out.find('/', 1); ; slash = options.out.find('/', slash + 1)) {
        mkdir(options.out.substr(0, slash).c_str(), 0755);
        if (slash == std::string::npos) break;
    }
    log = fopen((options.out + "/atpg.log").c_str(), "w");
    if (!log) throw Error("cannot write " + options.out + "/atpg.log");
    say("sbr_atpg: top %s, protocol %s, seed %llu, threads %d\n", options.top.c_str(), options.protocol.c_str(),
        (unsigned long long)options.seed, options.threads);

    for (auto &path : options.liberties) library.read(path);
    library.finish();
    for (auto &path : options.netlists) design.read(path);
    netlist.flatten(design, library, options.top);

    // defaults follow the project's port names and apply only where the port exists
    auto has_port = [&](const std::string &name) {
        for (auto &port : netlist.ports)
            if (port.name == name) return true;
        return false;
    };
    if (options.clocks.empty())
        for (const char *name : {"clk", "ctl_clk"})
            if (has_port(name)) options.clocks.push_back(name);
    if (options.holds.empty())
        for (auto hold : std::vector<std::pair<std::string, int>>{{"test_mode", 1}, {"tck", 0}, {"trst_n", 0}})
            if (has_port(hold.first)) options.holds.push_back(hold);
    if (options.resets.empty())
        for (const char *name : {"rst_n", "ctl_rst_n"})
            if (has_port(name)) options.resets.push_back(name);
    if (options.controls.empty())
        for (const char *name : {"tap_tms", "tap_tdi"})
            if (has_port(name)) options.controls.push_back(name);
    if (options.unstrobed.empty() && has_port("tap_tdo")) options.unstrobed.push_back("tap_tdo");
    for (auto &name : options.unstrobed)
        if (!has_port(name)) throw Error("no port " + name + " to leave unstrobed");
    for (auto &hold : options.holds)
        if (!has_port(hold.first)) throw Error("no port " + hold.first + " to hold");
    for (auto &reset : options.resets)
        if (!has_port(reset)) throw Error("no reset port " + reset);

    model.build(netlist, options.clocks);
    int macros = 0;
    for (auto &cell : netlist.cells) macros += cell.lib->kind == CELL_MACRO;
    say("netlist: %zu cells (%d macros), %zu nets, %zu ports, %zu flops, %zu gates in the capture frame (%.1f s)\n",
        netlist.cells.size(), macros, netlist.net_names.size(), netlist.ports.size(), model.ff_cells.size(),
        model.gates.size(), seconds_since(start));

    assign_roles();
    find_memories();
    trace_chains();
    build_faults();
    collapse();
    classify_static();
    analyse_shift();
    load_constants();
    make_chain_pattern();
    capture_patterns();
    say("random patterns done (%.1f s)\n", seconds_since(start));
    deterministic();
    say("deterministic patterns done (%.1f s)\n", seconds_since(start));
    if (options.compaction) {
        compact();
        say("compaction done (%.1f s)\n", seconds_since(start));
    }
    multi_capture();
    say("multi-capture patterns done (%.1f s)\n", seconds_since(start));
    // faults that can disturb the shift are credited only where a simulated
    // load and unload show them, since a capture-only form assumes their load
    shift_test();
    say("shift simulation done (%.1f s)\n", seconds_since(start));
    finish_classes();
    compute_expected();
    write_patterns();
    write_faults();
    write_coverage();
    say("done (%.1f s)\n", seconds_since(start));
    fclose(log);
    log = nullptr;
}

int main(int argc, char **argv) {
    Engine engine;
    Options &options = engine.options;
    try {
        for (int i = 1; i < argc; i++) {
            std::string arg = argv[i];
            auto value = [&]() -> std::string {
                if (i + 1 >= argc) throw Error(arg + " needs a value");
                return argv[++i];
            };
            if (arg == "--top") options.top = value();
            else if (arg == "--netlist") options.netlists.push_back(value());
            else if (arg == "--liberty") options.liberties.push_back(value());
            else if (arg == "--protocol") options.protocol = value();
            else if (arg == "--seed") options.seed = std::stoull(value());
            else if (arg == "--threads") options.threads = std::stoi(value());
            else if (arg == "--out") options.out = value();
            else if (arg == "--clock") options.clocks.push_back(value());
            else if (arg == "--hold") {
                std::string text = value();
                size_t equal = text.find('=');
                if (equal == std::string::npos || (text.substr(equal + 1) != "0" && text.substr(equal + 1) != "1"))
                    throw Error("--hold takes PORT=0 or PORT=1");
                options.holds.push_back({text.substr(0, equal), std::stoi(text.substr(equal + 1))});
            } else if (arg == "--reset") options.resets.push_back(value());
            else if (arg == "--control") options.controls.push_back(value());
            else if (arg == "--unstrobed") options.unstrobed.push_back(value());
            else if (arg == "--scan-enable") options.scan_enable = value();
            else if (arg == "--scan-in") options.scan_in = value();
            else if (arg == "--scan-out") options.scan_out = value();
            else if (arg == "--random-batches") options.random_batches = std::stoi(value());
            else if (arg == "--backtracks") options.backtracks = std::stoi(value());
            else if (arg == "--evaluations") options.evaluations = std::stol(value());
            else if (arg == "--target-limit") options.target_limit = std::stol(value());
            else if (arg == "--shift-windows") options.shift_windows = std::stoi(value());
            else if (arg == "--shift-patterns") options.shift_patterns = std::stoi(value());
            else if (arg == "--sat-conflicts") options.sat_conflicts = std::stol(value());
            else if (arg == "--sat-gates") options.sat_gates = std::stol(value());
            else if (arg == "--no-compaction") options.compaction = false;
            else if (arg == "--memory-rounds") options.memory_rounds = std::stoi(value());
            else if (arg == "--memory-random") options.memory_random = std::stoi(value());
            else if (arg == "--help" || arg == "-h") {
                std::cout << USAGE;
                return 0;
            } else throw Error("unknown option " + arg);
        }
        if (options.top.empty() || options.netlists.empty() || options.liberties.empty() || options.out.empty())
            throw Error("--top, --netlist, --liberty and --out are required");
        if (options.protocol != "stated" && options.protocol != "isolated")
            throw Error("--protocol is stated or isolated");
        if (options.threads < 1 || options.threads > 64) throw Error("--threads is 1 to 64");
        engine.run();
    } catch (std::exception &error) {
        std::cerr << "sbr_atpg: error: " << error.what() << "\n";
        if (engine.log) fprintf(engine.log, "error: %s\n", error.what());
        return 1;
    }
    return 0;
}
