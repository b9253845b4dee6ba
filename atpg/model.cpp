// Scan test model: reading, frames and levels
#include "model.hpp"

#include <algorithm>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <stdexcept>

static std::runtime_error fail(const std::string& text) { return std::runtime_error(text); }

int Model::port(const std::string& name) const {
    auto found = port_index.find(name);
    if (found == port_index.end()) throw fail("no port " + name);
    return found->second;
}

void Model::load(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw fail("cannot read " + path);
    std::map<std::string, int> type_index;
    std::string line;
    int line_number = 0;
    while (std::getline(in, line)) {
        ++line_number;
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string tag;
        fields >> tag;
        if (tag == "netlist_sha256") {
            fields >> netlist_sha;
        } else if (tag == "nets") {
            fields >> nets;
            net_names.resize(nets);
        } else if (tag == "net") {
            int index;
            std::string name;
            fields >> index >> name;
            if (index < 0 || index >= nets) throw fail("net index out of range at line " + std::to_string(line_number));
            net_names[index] = name;
        } else if (tag == "type") {
            CellType type;
            std::string kind;
            int inputs, tokens;
            fields >> type.name >> kind >> inputs;
            for (int pin = 0; pin <= inputs; ++pin) {
                std::string name;
                fields >> name;
                type.pins.push_back(name);
            }
            fields >> tokens;
            for (int token = 0; token < tokens; ++token) {
                std::string text;
                fields >> text;
                if (text[0] == 'i') type.rpn.push_back(std::stoi(text.substr(1)));
                else if (text == "!") type.rpn.push_back(T_NOT);
                else if (text == "&") type.rpn.push_back(T_AND);
                else if (text == "|") type.rpn.push_back(T_OR);
                else if (text == "^") type.rpn.push_back(T_XOR);
                else if (text == "0") type.rpn.push_back(T_ZERO);
                else if (text == "1") type.rpn.push_back(T_ONE);
                else throw fail("unknown token " + text + " in type " + type.name);
            }
            if (kind == "comb") type.kind = COMB;
            else if (kind == "tie") type.kind = TIE;
            else if (kind == "flop") type.kind = FLOP;
            else if (kind == "icg") type.kind = ICG;
            else throw fail("unknown kind " + kind);
            type_index[type.name] = (int)types.size();
            types.push_back(type);
        } else if (tag == "port") {
            Port port;
            std::string direction;
            fields >> direction >> port.name;
            port.input = direction == "input";
            port.net = -1;
            port_index[port.name] = (int)ports.size();
            ports.push_back(port);
        } else if (tag == "padin" || tag == "padout") {
            std::string name, pin;
            int net;
            fields >> name >> pin >> net;
            Port& port = ports.at(this->port(pin));
            if (port.input != (tag == "padin")) throw fail("pad " + name + " on a port of the other direction");
            Cell cell{-1, tag == "padin" ? PADIN : PADOUT, name, "pads", {}, -1};
            cell.port = this->port(pin);
            if (tag == "padin") cell.out = net;
            else cell.in.push_back(net);
            cells.push_back(cell);
            if (tag == "padout") port.net = net;
        } else if (tag == "sram") {
            std::string name, unit;
            int count;
            fields >> name >> unit >> count;
            std::vector<int> inputs(count), outputs;
            for (int& net : inputs) fields >> net;
            fields >> count;
            outputs.resize(count);
            for (int& net : outputs) fields >> net;
            std::replace(unit.begin(), unit.end(), '~', ' ');
            sram_names.push_back(name);
            sram_units.push_back(unit);
            srams_in.push_back(inputs);
            srams_out.push_back(outputs);
        } else if (tag == "cell") {
            std::string type_name, name, unit;
            fields >> type_name >> name >> unit;
            std::replace(unit.begin(), unit.end(), '~', ' ');
            auto found = type_index.find(type_name);
            if (found == type_index.end()) throw fail("cell of unknown type " + type_name);
            const CellType& type = types[found->second];
            Cell cell{found->second, type.kind, name, unit, {}, -1};
            cell.in.resize(type.pins.size() - 1);
            for (int& net : cell.in) fields >> net;
            fields >> cell.out;
            cells.push_back(cell);
        } else if (tag == "apart") {
            std::string master;
            int count;
            fields >> master >> count;
            apart.push_back({master, count});
        } else {
            throw fail("unknown line at " + std::to_string(line_number) + ": " + line);
        }
        if (fields.fail()) throw fail("unreadable line " + std::to_string(line_number) + ": " + line);
    }
    if (nets == 0 || cells.empty()) throw fail("empty model " + path);
}

void Model::build() {
    auto add_net = [&](const std::string& name) {
        net_names.push_back(name);
        return nets++;
    };

    // Constant nets and the input ports' nets
    x_net = add_net("<unknown>");
    zero_net = add_net("<zero>");
    for (Port& port : ports) {
        if (port.input) {
            port.net = add_net("<port " + port.name + ">");
            if (port.name == "scan_clk") port.net_b = add_net("<port scan_clk B>");
        } else if (port.net < 0) {
            throw fail("output port " + port.name + " has no pad");
        }
    }
    for (Cell& cell : cells)
        for (int& net : cell.in)
            if (net < 0) net = x_net;

    // Frame A nodes and the flops
    cell_nodes.assign(cells.size(), {});
    latch_state.assign(cells.size(), -1);
    latch_b.assign(cells.size(), -1);
    auto add_node = [&](int cell, NodeOp op, int frame, int out, const std::vector<int>& in,
                        const std::vector<int>& pins) {
        Node node{cell, op, frame, out, (int)node_in.size(), (int)in.size()};
        node_in.insert(node_in.end(), in.begin(), in.end());
        node_pin.insert(node_pin.end(), pins.begin(), pins.end());
        cell_nodes[cell].push_back((int)nodes.size());
        nodes.push_back(node);
    };
    for (int index = 0; index < (int)cells.size(); ++index) {
        Cell& cell = cells[index];
        if (cell.kind == COMB || cell.kind == TIE) {
            if (cell.out < 0) continue;
            std::vector<int> pins(cell.in.size());
            for (int pin = 0; pin < (int)pins.size(); ++pin) pins[pin] = pin;
            add_node(index, N_COMB, 0, cell.out, cell.in, pins);
        } else if (cell.kind == PADIN) {
            if (cell.out >= 0) add_node(index, N_PAD, 0, cell.out, {ports[cell.port].net}, {-1});
        } else if (cell.kind == ICG) {
            int state = add_net("<latch state " + cell.name + ">");
            int latch = add_net("<latch A " + cell.name + ">");
            latch_state[index] = state;
            add_node(index, N_LATCH, 0, latch, {cell.in[0], cell.in[1], cell.in[2], state}, {0, 1, 2, -1});
            if (cell.out >= 0) add_node(index, N_GATE, 0, cell.out, {cell.in[2], latch}, {2, -1});
        } else if (cell.kind == FLOP) {
            Flop flop{};
            flop.cell = index;
            const CellType& type = types[cell.type];
            auto pin_net = [&](const std::string& name) {
                for (int pin = 0; pin + 1 < (int)type.pins.size(); ++pin)
                    if (type.pins[pin] == name) return cell.in[pin];
                return -1;
            };
            flop.read[R_D] = pin_net("D");
            flop.read[R_SCD] = pin_net("SCD");
            flop.read[R_SCE] = pin_net("SCE");
            flop.read[R_CLKA] = flop.read[R_CLKB] = pin_net("CLK");
            flop.read[R_RBA] = flop.read[R_RBB] = pin_net("RESET_B");
            flop.scan = flop.read[R_SCD] >= 0;
            if (!flop.scan) {
                flop.read[R_SCD] = x_net;
                flop.read[R_SCE] = zero_net;
            }
            flop.read[R_Q] = cell.out >= 0 ? cell.out : add_net("<open Q " + cell.name + ">");
            cell.flop = (int)flops.size();
            flops.push_back(flop);
        }
    }

    // Drivers, and a check that each net has at most one
    std::vector<int> driver(nets, -1);
    for (int index = 0; index < (int)nodes.size(); ++index) {
        int out = nodes[index].out;
        if (driver[out] >= 0) throw fail("net " + net_names[out] + " has two drivers");
        driver[out] = index;
    }
    for (const Flop& flop : flops) {
        if (driver[flop.read[R_Q]] >= 0) throw fail("flop output " + net_names[flop.read[R_Q]] + " also driven by a cell");
    }

    // Frame A order
    auto topological = [&](std::vector<int>& result) {
        std::vector<int> pending(nodes.size(), 0);
        std::vector<std::vector<int>> users(nets);
        for (int index = 0; index < (int)nodes.size(); ++index) {
            const Node& node = nodes[index];
            for (int input = 0; input < node.count; ++input) {
                int net = node_in[node.first + input];
                if (net < (int)driver.size() && driver[net] >= 0) {
                    ++pending[index];
                    users[net].push_back(index);
                }
            }
        }
        result.clear();
        for (int index = 0; index < (int)nodes.size(); ++index)
            if (pending[index] == 0) result.push_back(index);
        for (size_t next = 0; next < result.size(); ++next) {
            const Node& node = nodes[result[next]];
            for (int user : users[node.out]) {
                nodes[user].level = std::max(nodes[user].level, node.level + 1);
                if (--pending[user] == 0) result.push_back(user);
            }
        }
        if (result.size() != nodes.size()) {
            for (int index = 0; index < (int)nodes.size(); ++index)
                if (pending[index] > 0) throw fail("combinational loop through " + cells[nodes[index].cell].name);
        }
    };
    std::vector<int> frame_a;
    topological(frame_a);

    // Frame B: every node that the scan clock reaches
    int scan_clk = port("scan_clk");
    primed.assign(nets, -1);
    std::vector<char> reached(nets, 0);
    reached[ports[scan_clk].net] = 1;
    primed[ports[scan_clk].net] = ports[scan_clk].net_b;
    for (int index : frame_a) {
        Node node = nodes[index];
        bool depends = false;
        for (int input = 0; input < node.count; ++input) depends |= reached[node_in[node.first + input]] != 0;
        if (!depends) continue;
        reached[node.out] = 1;
        std::vector<int> in, pins;
        for (int input = 0; input < node.count; ++input) {
            int net = node_in[node.first + input];
            pins.push_back(node_pin[node.first + input]);
            if (node.op == N_LATCH && input == 3) net = node.out;
            else if (reached[net]) net = primed[net];
            in.push_back(net);
        }
        int out = add_net(net_names[node.out] + " B");
        primed.push_back(-1);
        reached.push_back(0);
        driver.push_back(-1);
        primed[node.out] = out;
        add_node(node.cell, node.op, 1, out, in, pins);
        if (node.op == N_LATCH) latch_b[node.cell] = out;
    }
    for (Flop& flop : flops) {
        if (reached[flop.read[R_CLKA]]) flop.read[R_CLKB] = primed[flop.read[R_CLKA]];
        if (reached[flop.read[R_RBA]]) flop.read[R_RBB] = primed[flop.read[R_RBA]];
    }
    for (int index = 0; index < (int)cells.size(); ++index)
        if (cells[index].kind == ICG) clock_gates.push_back(index);
    for (int index = 0; index < (int)cells.size(); ++index)
        if (cells[index].kind == ICG && latch_b[index] < 0)
            throw fail("clock gate " + cells[index].name + " is not reached by the scan clock");

    // Each node's function and output pin, kept beside it for the simulator
    for (Node& node : nodes) {
        const Cell& cell = cells[node.cell];
        node.output_pin = (int)cell.in.size();
        if (node.op == N_COMB) {
            node.rpn = types[cell.type].rpn.data();
            node.rpn_count = (int)types[cell.type].rpn.size();
        }
    }

    // Levels over both frames
    driver.assign(nets, -1);
    for (int index = 0; index < (int)nodes.size(); ++index) {
        nodes[index].level = 0;
        driver[nodes[index].out] = index;
    }
    topological(order);
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });

    // Readers of each net
    readers.assign(nets, {});
    for (int index = 0; index < (int)nodes.size(); ++index)
        for (int input = 0; input < nodes[index].count; ++input)
            readers[node_in[nodes[index].first + input]].push_back({0, index, input});
    for (int index = 0; index < (int)flops.size(); ++index)
        for (int slot = 0; slot < R_COUNT; ++slot) readers[flops[index].read[slot]].push_back({1, index, slot});
    for (int index = 0; index < (int)ports.size(); ++index)
        if (!ports[index].input) readers[ports[index].net].push_back({2, index, 0});
    for (int index = 0; index < (int)srams_in.size(); ++index)
        for (int net : srams_in[index])
            if (net >= 0) readers[net].push_back({3, index, 0});
    sram_output.assign(nets, 0);
    for (const auto& outputs : srams_out)
        for (int net : outputs)
            if (net >= 0) sram_output[net] = 1;
    source.assign(nets, 1);
    for (const Node& node : nodes) source[node.out] = 0;

    // Units of repair and synthesis cells: the unit of the first cell that reads them
    for (auto it = frame_a.rbegin(); it != frame_a.rend(); ++it) {
        Cell& cell = cells[nodes[*it].cell];
        if (cell.unit != "-") continue;
        for (const Reader& reader : readers[cell.out]) {
            std::string unit;
            if (reader.kind == 0) unit = cells[nodes[reader.index].cell].unit;
            else if (reader.kind == 1) unit = cells[flops[reader.index].cell].unit;
            else if (reader.kind == 2) unit = "clock, reset and test";
            else unit = sram_units[reader.index];
            if (unit != "-") {
                cell.unit = unit;
                break;
            }
        }
        if (cell.unit == "-") cell.unit = "no load";
    }
    for (Cell& cell : cells)
        if (cell.unit == "-") cell.unit = "no load";
}
