// Chain trace, fault list, structural classes and the chain test
#include "faults.hpp"

#include <algorithm>
#include <functional>
#include <iostream>
#include <map>
#include <numeric>
#include <stdexcept>

const char* class_code(int cls) {
    static const char* codes[] = {"--", "DT", "DT-chain", "PT", "AU", "TI", "UU", "RE", "ND"};
    return codes[cls];
}

void Engine::constraints() {
    constant_input.assign(m.ports.size(), -1);
    constant_input[m.port("test_mode")] = 1;
    constant_input[m.port("adc_clk")] = 0;
    constant_input[m.port("spi_sck")] = 0;
    for (int chain = 0; chain < 4; ++chain) {
        scan_in.push_back(m.port("adc_data[" + std::to_string(chain) + "]"));
        scan_out.push_back(m.port("out_data[" + std::to_string(chain) + "]"));
    }
}

// Value of one node with one input replaced
static V node_with(const Model& m, const Simulator& sim, const Node& node, const std::vector<V>& net, int replaced, V value) {
    V in[8];
    for (int input = 0; input < node.count; ++input)
        in[input] = input == replaced ? value : net[m.node_in[node.first + input]];
    return sim.compute(node, in);
}

void Engine::trace_chains() {
    // Shift mode values with every flop unknown
    std::vector<V> net(m.nets, v_x());
    std::vector<V> inputs(m.ports.size(), v_x());
    for (size_t index = 0; index < m.ports.size(); ++index)
        if (constant_input[index] >= 0) inputs[index] = v_const(constant_input[index]);
    inputs[m.port("scan_en")] = v_const(1);
    inputs[m.port("rst_n")] = v_const(1);
    Simulator sim(m);
    std::vector<V> state(m.flops.size(), v_x());
    load_sources(m, net, inputs, v_const(0), state, nullptr, sim);
    sim.eval_all(net);

    std::vector<int> driver(m.nets, -1), flop_of_q(m.nets, -1), port_of_net(m.nets, -1);
    for (int index = 0; index < (int)m.nodes.size(); ++index)
        if (m.nodes[index].frame == 0) driver[m.nodes[index].out] = index;
    for (int index = 0; index < (int)m.flops.size(); ++index) flop_of_q[m.flops[index].read[R_Q]] = index;
    for (int index = 0; index < (int)m.ports.size(); ++index)
        if (m.ports[index].input) port_of_net[m.ports[index].net] = index;

    chains.assign(4, {});
    in_parity.assign(4, {});
    out_parity.assign(4, {});
    std::vector<int> seen(m.flops.size(), -1);
    for (int chain = 0; chain < 4; ++chain) {
        int current = m.ports[scan_out[chain]].net;
        int parity = 0;
        std::vector<int> flops_back, parity_back;
        for (int steps = 0;; ++steps) {
            if (steps > 10000000) throw std::runtime_error("chain trace does not end");
            if (flop_of_q[current] >= 0) {
                int flop = flop_of_q[current];
                if (!m.flops[flop].scan) throw std::runtime_error("chain reaches non-scan flop " + m.cells[m.flops[flop].cell].name);
                if (seen[flop] >= 0) throw std::runtime_error("flop " + m.cells[m.flops[flop].cell].name + " reached twice");
                seen[flop] = chain;
                flops_back.push_back(flop);
                parity_back.push_back(parity);
                current = m.flops[flop].read[R_SCD];
                continue;
            }
            if (port_of_net[current] >= 0) {
                if (port_of_net[current] != scan_in[chain])
                    throw std::runtime_error("chain " + std::to_string(chain) + " starts at " + m.ports[port_of_net[current]].name);
                break;
            }
            int node_index = driver[current];
            if (node_index < 0) throw std::runtime_error("chain " + std::to_string(chain) + " stops at undriven net " + m.net_names[current]);
            const Node& node = m.nodes[node_index];
            if (node.op == N_PAD) {
                current = m.node_in[node.first];
                continue;
            }
            int found = -1, inverting = 0;
            for (int input = 0; input < node.count; ++input) {
                V low = node_with(m, sim, node, net, input, v_const(0));
                V high = node_with(m, sim, node, net, input, v_const(1));
                if (v_known(low) == ALL && v_known(high) == ALL && low.one != high.one) {
                    if (found >= 0) throw std::runtime_error("chain " + std::to_string(chain) + " forks at " + m.cells[node.cell].name);
                    found = input;
                    inverting = high.zero == ALL;
                }
            }
            if (found < 0) throw std::runtime_error("chain " + std::to_string(chain) + " blocked at " + m.cells[node.cell].name);
            parity ^= inverting;
            current = m.node_in[node.first + found];
        }
        std::reverse(flops_back.begin(), flops_back.end());
        std::reverse(parity_back.begin(), parity_back.end());
        chains[chain] = flops_back;
        for (size_t position = 0; position < flops_back.size(); ++position) {
            out_parity[chain].push_back((uint8_t)parity_back[position]);
            in_parity[chain].push_back((uint8_t)(parity ^ parity_back[position]));
            m.flops[flops_back[position]].chain = chain;
            m.flops[flops_back[position]].position = (int)position + 1;
        }
        std::cout << "Chain " << chain << ": " << m.ports[scan_in[chain]].name << " to " << m.ports[scan_out[chain]].name
                  << ", " << flops_back.size() << " flops, " << std::count(parity_back.begin(), parity_back.end(), 1)
                  << " inverted to the output" << std::endl;
    }
    int scan = 0, missing = 0;
    for (size_t index = 0; index < m.flops.size(); ++index) {
        if (!m.flops[index].scan) continue;
        ++scan;
        if (seen[index] < 0) ++missing;
    }
    if (missing) throw std::runtime_error(std::to_string(missing) + " scan flops on no chain");
    chain_length = 0;
    for (auto& chain : chains) chain_length = std::max(chain_length, (int)chain.size());
    std::cout << "Traced " << scan << " scan flops from pin to pin, longest chain " << chain_length << std::endl;
}

// Truth table of a combinational cell type over its inputs
static std::vector<int> truth_table(const CellType& type) {
    int inputs = (int)type.pins.size() - 1;
    std::vector<int> table(1 << inputs);
    for (int row = 0; row < (1 << inputs); ++row) {
        std::vector<int> stack;
        for (int token : type.rpn) {
            int a, b;
            switch (token) {
            case T_NOT: stack.back() ^= 1; break;
            case T_AND: b = stack.back(); stack.pop_back(); stack.back() &= b; break;
            case T_OR: b = stack.back(); stack.pop_back(); stack.back() |= b; break;
            case T_XOR: b = stack.back(); stack.pop_back(); stack.back() ^= b; break;
            case T_ZERO: stack.push_back(0); break;
            case T_ONE: stack.push_back(1); break;
            default: a = (row >> token) & 1; stack.push_back(a); break;
            }
        }
        table[row] = stack.back();
    }
    return table;
}

void Engine::build_faults() {
    std::vector<int> first_fault(m.cells.size(), -1);
    for (int index = 0; index < (int)m.cells.size(); ++index) {
        const Cell& cell = m.cells[index];
        if (cell.kind != COMB && cell.kind != TIE && cell.kind != FLOP && cell.kind != ICG) continue;
        first_fault[index] = (int)faults.size();
        for (int pin = 0; pin <= (int)cell.in.size(); ++pin)
            for (int bit = 0; bit < 2; ++bit) {
                Fault fault;
                fault.cell = index;
                fault.pin = pin;
                fault.bit = bit;
                fault.rep = (int)faults.size();
                faults.push_back(fault);
            }
    }
    auto fault_of = [&](int cell, int pin, int bit) { return first_fault[cell] + 2 * pin + bit; };

    std::vector<int> parent(faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int x) { return parent[x] == x ? x : parent[x] = find(parent[x]); };
    auto join = [&](int a, int b) {
        a = find(a), b = find(b);
        if (a != b) parent[std::max(a, b)] = std::min(a, b);
    };

    // Inside a cell: an input stuck at v that fixes the output
    std::map<int, std::vector<int>> tables;
    for (int index = 0; index < (int)m.cells.size(); ++index) {
        const Cell& cell = m.cells[index];
        if (cell.kind != COMB || cell.out < 0) continue;
        if (!tables.count(cell.type)) tables[cell.type] = truth_table(m.types[cell.type]);
        const std::vector<int>& table = tables[cell.type];
        int inputs = (int)cell.in.size();
        for (int pin = 0; pin < inputs; ++pin)
            for (int bit = 0; bit < 2; ++bit) {
                int value = -1;
                bool fixed = true;
                for (int row = 0; row < (1 << inputs) && fixed; ++row) {
                    if (((row >> pin) & 1) != bit) continue;
                    if (value < 0) value = table[row];
                    else if (table[row] != value) fixed = false;
                }
                if (fixed) join(fault_of(index, pin, bit), fault_of(index, inputs, value));
            }
    }

    // Fanout-free nets: the driver's output and the only reading pin
    std::vector<int> driver_cell(m.nets, -1);
    for (int index = 0; index < (int)m.cells.size(); ++index) {
        const Cell& cell = m.cells[index];
        if (first_fault[index] >= 0 && cell.out >= 0) driver_cell[cell.out] = index;
    }
    for (int net = 0; net < m.nets; ++net) {
        if (driver_cell[net] < 0) continue;
        std::vector<std::pair<int, int>> sinks;
        bool other = false;
        for (const Reader& reader : m.readers[net]) {
            int cell, pin;
            if (reader.kind == 0) {
                cell = m.nodes[reader.index].cell;
                pin = m.node_pin[m.nodes[reader.index].first + reader.slot];
                if (pin < 0) continue;
            } else if (reader.kind == 1) {
                if (reader.slot == R_Q) continue;
                cell = m.flops[reader.index].cell;
                const CellType& type = m.types[m.cells[cell].type];
                static const char* names[] = {"D", "SCD", "SCE", "CLK", "CLK", "RESET_B", "RESET_B"};
                pin = (int)(std::find(type.pins.begin(), type.pins.end(), names[reader.slot]) - type.pins.begin());
            } else {
                other = true;
                break;
            }
            if (m.cells[cell].kind == PADIN || m.cells[cell].kind == PADOUT) {
                other = true;
                break;
            }
            if (std::find(sinks.begin(), sinks.end(), std::make_pair(cell, pin)) == sinks.end()) sinks.push_back({cell, pin});
        }
        if (other || sinks.size() != 1) continue;
        int cell = driver_cell[net];
        int output_pin = (int)m.cells[cell].in.size();
        for (int bit = 0; bit < 2; ++bit) join(fault_of(cell, output_pin, bit), fault_of(sinks[0].first, sinks[0].second, bit));
    }
    for (size_t index = 0; index < faults.size(); ++index) {
        faults[index].rep = find((int)index);
        if (faults[index].rep == (int)index) reps.push_back((int)index);
    }
    std::cout << "Faults: " << faults.size() << " uncollapsed, " << reps.size() << " collapsed" << std::endl;
}
