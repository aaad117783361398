#include <algorithm>
#include <cstdarg>
#include <numeric>

#include "engine.hpp"

namespace atpg {

const char *CLASS_NAMES[8] = {"DT", "TI", "UU", "BL", "RE", "AU", "AB", "UD"};

void Engine::say(const char *format, ...) {
    va_list args;
    va_start(args, format);
    char buffer[4096];
    vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    fputs(buffer, stdout);
    fflush(stdout);
    if (log) {
        fputs(buffer, log);
        fflush(log);
    }
}

static std::string base_name(const std::string &bit) {
    size_t bracket = bit.find('[');
    return bracket == std::string::npos ? bit : bit.substr(0, bracket);
}

static int bit_index(const std::string &bit) {
    size_t bracket = bit.find('[');
    return bracket == std::string::npos ? 0 : std::stoi(bit.substr(bracket + 1));
}

void Engine::assign_roles() {
    auto &ports = netlist.ports;
    role.assign(ports.size(), ROLE_FUNCTIONAL);
    hold_value.assign(ports.size(), -1);
    for (size_t p = 0; p < ports.size(); p++) {
        std::string name = base_name(ports[p].name);
        if (!ports[p].input) {
            if (name == options.scan_out) role[p] = ROLE_SCAN_OUT;
            for (auto &control : options.controls)
                if (name == control || ports[p].name == control) role[p] = ROLE_CONTROL;
            for (auto &unstrobed : options.unstrobed)
                if (name == unstrobed || ports[p].name == unstrobed) role[p] = ROLE_UNSTROBED;
            continue;
        }
        if (model.is_clock_port[p]) role[p] = ROLE_CLOCK;
        else if (name == options.scan_enable) role[p] = ROLE_SCAN_ENABLE;
        else if (name == options.scan_in) role[p] = ROLE_SCAN_IN;
        for (auto &hold : options.holds)
            if (ports[p].name == hold.first) {
                role[p] = ROLE_HOLD;
                hold_value[p] = hold.second;
            }
        for (auto &reset : options.resets)
            if (ports[p].name == reset) role[p] = ROLE_RESET;
        for (auto &control : options.controls)
            if (name == control || ports[p].name == control) role[p] = ROLE_CONTROL;
    }
    bool isolated = options.protocol == "isolated";
    driven.assign(ports.size(), 0);
    strobed.assign(ports.size(), 0);
    for (size_t p = 0; p < ports.size(); p++) {
        if (ports[p].input) {
            if (role[p] == ROLE_CLOCK || role[p] == ROLE_HOLD || role[p] == ROLE_SCAN_ENABLE) continue;
            input_columns.push_back((int)p);
            driven[p] = !(isolated && role[p] == ROLE_FUNCTIONAL);
        } else {
            output_columns.push_back((int)p);
            strobed[p] = !(isolated && role[p] == ROLE_FUNCTIONAL) && role[p] != ROLE_UNSTROBED;
        }
    }
    int scan_enables = 0;
    for (auto r : role) scan_enables += r == ROLE_SCAN_ENABLE;
    if (scan_enables != 1) throw Error("no single scan enable port " + options.scan_enable);
}

// the state variable or its complement, as a single-variable expression
static int literal(const Expr &expr, int variable) {
    if (expr.code.size() == 1 && expr.code[0] == variable) return 0;
    if (expr.code.size() == 2 && expr.code[0] == variable && expr.code[1] == OP_NOT) return 1;
    return -1;
}

void Engine::trace_chains() {
    auto &ports = netlist.ports;
    scan_cell_of.assign(model.ff_cells.size(), -1);
    chain_of_ff.assign(model.ff_cells.size(), -1);
    var_inv.assign(model.ff_cells.size(), 0);
    std::vector<int> outs;
    for (size_t p = 0; p < ports.size(); p++)
        if (role[p] == ROLE_SCAN_OUT) outs.push_back((int)p);
    std::sort(outs.begin(), outs.end(), [&](int a, int b) { return bit_index(ports[a].name) < bit_index(ports[b].name); });
    if (outs.empty()) throw Error("no scan output ports " + options.scan_out);
    if (outs.size() > 64) throw Error("more than 64 chains");
    for (int out : outs) {
        Chain chain;
        chain.index = bit_index(ports[out].name);
        chain.scan_out_port = out;
        int net = ports[out].net;
        int parity = 0;  // inversions from the current net to scan_out
        std::vector<ChainCell> backward;
        std::vector<char> seen(netlist.net_names.size(), 0);
        for (;;) {
            if (net < 0 || seen[net]) throw Error(ports[out].name + ": chain trace loops or ends open");
            seen[net] = 1;
            int driver = model.net_driver[net];
            if (driver <= -2) {
                int port = -2 - driver;
                if (role[port] != ROLE_SCAN_IN)
                    throw Error(ports[out].name + ": chain starts at " + ports[port].name + ", not a scan input");
                chain.scan_in_port = port;
                break;
            }
            if (driver == -1) throw Error(ports[out].name + ": chain reaches undriven net " + netlist.net_names[net]);
            int c = driver >> 10, pin = driver & 1023;
            const Cell &cell = netlist.cells[c];
            const CellModel &cm = model.cell_models[model.model_of[c]];
            CellKind kind = cell.lib->kind;
            if (kind == CELL_COMB) {
                int inputs = 0, input = -1;
                for (int i = 0; i < cm.pins; i++)
                    if (cell.lib->pins[i].direction == DIR_INPUT) inputs++, input = i;
                int inv = inputs == 1 ? literal(cm.outputs[pin], input) : -1;
                if (inv < 0) throw Error(ports[out].name + ": chain passes through " + cell.lib->name + " " + cell.path);
                parity ^= inv;
                net = cell.nets[input];
                continue;
            }
            if (kind == CELL_FF && cm.is_scan) {
                int inv = literal(cm.outputs[pin], cm.pins);
                if (inv < 0) throw Error(cell.path + ": scan output is not the state");
                int ff = model.ff_of_cell[c];
                if (scan_cell_of[ff] >= 0) throw Error(cell.path + " is on two chains");
                var_inv[ff] = cm.var_inverted_from_si;
                int out_parity = parity ^ inv ^ cm.var_inverted_from_si;
                backward.push_back(ChainCell{ff, 0, out_parity});
                scan_cell_of[ff] = 1;
                parity = out_parity;
                net = cell.nets[cm.pin_si];
                continue;
            }
            if (kind == CELL_LATCH) {
                int inv = literal(cm.outputs[pin], cm.pins);
                if (inv < 0 || literal(cm.data, cm.pin_d) != 0) throw Error(cell.path + ": lockup latch is not a plain latch");
                parity ^= inv;
                chain.latches.push_back(c);
                net = cell.nets[cm.pin_d];
                continue;
            }
            throw Error(ports[out].name + ": chain passes through " + cell.lib->name + " " + cell.path);
        }
        std::reverse(backward.begin(), backward.end());
        std::reverse(chain.latches.begin(), chain.latches.end());
        for (auto &cell : backward) cell.in_parity = parity ^ cell.out_parity;
        chain.cells = backward;
        if (chain.cells.empty()) throw Error(ports[out].name + ": chain holds no flop");
        chains.push_back(chain);
    }
    for (size_t c = 0; c < chains.size(); c++) {
        for (auto &cell : chains[c].cells) {
            scan_cell_of[cell.ff] = (int)scan_cells.size();
            chain_of_ff[cell.ff] = (int)c;
            scan_cells.push_back(cell.ff);
        }
        longest = std::max(longest, (int)chains[c].cells.size());
    }
    int off_chain_scan = 0;
    for (size_t f = 0; f < model.ff_cells.size(); f++)
        if (scan_cell_of[f] < 0 && model.cell_models[model.model_of[model.ff_cells[f]]].is_scan) off_chain_scan++;
    say("chains: %zu, longest %d, %zu scan cells, %d scan flops off the chains, %zu flops in all\n", chains.size(),
        longest, scan_cells.size(), off_chain_scan, model.ff_cells.size());
}

void Engine::build_faults() {
    auto &ports = netlist.ports;
    for (size_t p = 0; p < ports.size(); p++) {
        for (int stuck = 0; stuck < 2; stuck++) {
            Fault fault;
            fault.cell = -1;
            fault.pin = (int)p;
            fault.stuck = stuck;
            faults.push_back(fault);
        }
    }
    for (size_t c = 0; c < netlist.cells.size(); c++) {
        const Cell &cell = netlist.cells[c];
        for (size_t pin = 0; pin < cell.nets.size(); pin++) {
            for (int stuck = 0; stuck < 2; stuck++) {
                Fault fault;
                fault.cell = (int)c;
                fault.pin = (int)pin;
                fault.stuck = stuck;
                fault.block = cell.block;
                faults.push_back(fault);
            }
        }
    }
}

namespace {

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(size_t n) : parent(n) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x) {
        while (parent[x] != x) x = parent[x] = parent[parent[x]];
        return x;
    }
    void join(int a, int b) {
        a = find(a), b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    }
};

}  // namespace

void Engine::collapse() {
    size_t ports = netlist.ports.size();
    std::vector<int> cell_base(netlist.cells.size());
    int next = (int)ports * 2;
    for (size_t c = 0; c < netlist.cells.size(); c++) {
        cell_base[c] = next;
        next += (int)netlist.cells[c].nets.size() * 2;
    }
    auto pin_fault = [&](int cell, int pin, int stuck) { return cell_base[cell] + pin * 2 + stuck; };
    auto port_fault = [&](int port, int stuck) { return port * 2 + stuck; };
    UnionFind sets(faults.size());

    // an input stuck at v is the same fault as the output stuck at w when the
    // cell's function with that input at v is the constant w
    for (size_t c = 0; c < netlist.cells.size(); c++) {
        const Cell &cell = netlist.cells[c];
        if (cell.lib->kind != CELL_COMB) continue;
        const CellModel &cm = model.cell_models[model.model_of[c]];
        int output = -1, outputs = 0;
        std::vector<int> inputs;
        for (int i = 0; i < cm.pins; i++) {
            if (cell.lib->pins[i].direction == DIR_OUTPUT) output = i, outputs++;
            else inputs.push_back(i);
        }
        if (outputs != 1 || inputs.size() > 10) continue;
        for (size_t k = 0; k < inputs.size(); k++) {
            for (int v = 0; v < 2; v++) {
                int constant = -1;
                bool varies = false;
                int others = (int)inputs.size() - 1;
                for (int combo = 0; combo < (1 << others) && !varies; combo++) {
                    std::vector<int> values(cm.pins + 1, 0);
                    int bit = 0;
                    for (size_t j = 0; j < inputs.size(); j++) {
                        if (j == k) values[inputs[j]] = v;
                        else values[inputs[j]] = (combo >> bit++) & 1;
                    }
                    int result = eval_scalar(cm.outputs[output], values);
                    if (constant < 0) constant = result;
                    else if (result != constant) varies = true;
                }
                if (!varies && constant >= 0 && constant < 2)
                    sets.join(pin_fault((int)c, inputs[k], v), pin_fault((int)c, output, constant));
            }
        }
    }

    // a net with one driver and one load
    for (size_t net = 2; net < netlist.net_names.size(); net++) {
        int driver = model.net_driver[net];
        if (driver == -1) continue;
        auto &loads = model.net_loads[net];
        auto &outs = model.net_ports[net];
        if (loads.size() + outs.size() != 1) continue;
        for (int v = 0; v < 2; v++) {
            int from = driver <= -2 ? port_fault(-2 - driver, v) : pin_fault(driver >> 10, driver & 1023, v);
            int to = loads.size() == 1 ? pin_fault(loads[0] >> 10, loads[0] & 1023, v) : port_fault(outs[0], v);
            sets.join(from, to);
        }
    }

    for (size_t f = 0; f < faults.size(); f++) {
        faults[f].rep = sets.find((int)f);
        if (faults[f].rep == (int)f) representatives.push_back((int)f);
    }
    say("faults: %zu uncollapsed, %zu collapsed\n", faults.size(), representatives.size());
}

std::string Engine::site_name(const Fault &fault) const {
    if (fault.cell < 0) return netlist.ports[fault.pin].name;
    const Cell &cell = netlist.cells[fault.cell];
    return cell.path + "/" + cell.lib->pins[fault.pin].name;
}

// nodes that carry the faulty value of an output pin or input port
std::vector<int> Engine::fault_nodes(const Fault &fault) const {
    int net;
    if (fault.cell < 0) {
        net = netlist.ports[fault.pin].net;
    } else {
        net = netlist.cells[fault.cell].nets[fault.pin];
    }
    if (net < 0) return {};
    std::vector<int> nodes{model.node_low[net]};
    if (model.node_high[net] != model.node_low[net]) nodes.push_back(model.node_high[net]);
    return nodes;
}

}  // namespace atpg
