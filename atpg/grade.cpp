// Reading a pattern file and grading it
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <unordered_map>

#include "faults.hpp"

static std::vector<int> parse_bits(const std::string& text, size_t length, const std::string& where) {
    if (text.size() != length) throw std::runtime_error(where + ": " + std::to_string(text.size()) + " bits, expected " + std::to_string(length));
    std::vector<int> values;
    for (char c : text) {
        if (c == '0' || c == '1') values.push_back(c - '0');
        else if (c == 'X') values.push_back(-1);
        else throw std::runtime_error(where + ": bad character " + std::string(1, c));
    }
    return values;
}

// Read a pattern file written for this netlist; returns the number of patterns
int Engine::read_patterns(const std::string& path, std::vector<std::vector<int>>& po, std::vector<std::vector<int>>& unload) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::unordered_map<std::string, int> flop_by_name;
    for (size_t index = 0; index < m.flops.size(); ++index) flop_by_name[m.cells[m.flops[index].cell].name] = (int)index;
    std::vector<int> inputs, outputs;
    std::string line, sha;
    int line_number = 0, cells_read = 0, flush_lines = 0;
    bool format = false;
    Test* test = nullptr;
    std::vector<int> test_po, test_unload;
    tests.clear();
    while (std::getline(in, line)) {
        ++line_number;
        std::string where = path + ":" + std::to_string(line_number);
        if (line.empty() || line[0] == '#') continue;
        std::istringstream fields(line);
        std::string tag;
        fields >> tag;
        if (tag == "format") {
            std::string name, version;
            fields >> name >> version;
            if (name != "das_demod-scan-patterns" || version != "1") throw std::runtime_error(where + ": unknown format");
            format = true;
        } else if (tag == "netlist_sha256") {
            fields >> sha;
            if (sha != m.netlist_sha) throw std::runtime_error(where + ": patterns made on netlist " + sha + ", this netlist is " + m.netlist_sha);
        } else if (tag == "inputs" || tag == "outputs") {
            int count;
            fields >> count;
            std::vector<int>& list = tag == "inputs" ? inputs : outputs;
            for (int index = 0; index < count; ++index) {
                std::string name;
                fields >> name;
                list.push_back(m.port(name));
            }
        } else if (tag == "constant") {
            std::string name;
            int value;
            fields >> name >> value;
            if (constant_input[m.port(name)] != value) throw std::runtime_error(where + ": constant differs from the engine's");
        } else if (tag == "chains") {
            int count;
            fields >> count;
            if (count != (int)chains.size()) throw std::runtime_error(where + ": chain count differs from the netlist's");
        } else if (tag == "chain") {
            int chain, length;
            std::string in_pin, out_pin;
            fields >> chain >> in_pin >> out_pin >> length;
            if (chain < 0 || chain >= (int)chains.size() || m.port(in_pin) != scan_in[chain] || m.port(out_pin) != scan_out[chain] ||
                length != (int)chains[chain].size())
                throw std::runtime_error(where + ": chain differs from the netlist's");
        } else if (tag == "cell") {
            int chain, position, in_par, out_par;
            std::string name;
            fields >> chain >> position >> name >> in_par >> out_par;
            auto found = flop_by_name.find(name);
            if (found == flop_by_name.end() || chain < 0 || chain >= (int)chains.size() || position < 1 ||
                position > (int)chains[chain].size() || chains[chain][position - 1] != found->second ||
                in_parity[chain][position - 1] != in_par || out_parity[chain][position - 1] != out_par)
                throw std::runtime_error(where + ": scan cell differs from the netlist's chain");
            ++cells_read;
        } else if (tag == "flush") {
            int cycles;
            fields >> cycles;
            if (cycles != (int)flush_in.size()) throw std::runtime_error(where + ": flush length differs");
        } else if (tag == "flush_pi") {
            std::string text;
            fields >> text;
            parse_bits(text, inputs.size(), where);
        } else if (tag == "flush_in" || tag == "flush_out") {
            int chain;
            std::string text;
            fields >> chain >> text;
            std::vector<int> values = parse_bits(text, flush_in.size(), where);
            if (chain < 0 || chain >= (int)chains.size()) throw std::runtime_error(where + ": no such chain");
            if (tag == "flush_in" ? values != flush_in : values != flush_out[chain])
                throw std::runtime_error(where + ": " + tag + " differs from the good machine's");
            ++flush_lines;
        } else if (tag == "pattern") {
            int number;
            std::string kind;
            fields >> number >> kind;
            if (number != (int)tests.size() || (kind != "capture" && kind != "reset")) throw std::runtime_error(where + ": bad pattern header");
            tests.push_back(Test{});
            test = &tests.back();
            test->kind = kind;
            test->input.assign(m.ports.size(), -1);
            test->load.assign(m.flops.size(), 0);
            test->load_known.assign(m.flops.size(), 0);
            test_po.assign(m.ports.size(), -1);
            test_unload.assign(m.flops.size(), -1);
        } else if (tag == "pi" || tag == "po" || tag == "load" || tag == "unload") {
            if (!test) throw std::runtime_error(where + ": " + tag + " outside a pattern");
            if (tag == "pi" || tag == "po") {
                std::string text;
                fields >> text;
                const std::vector<int>& order = tag == "pi" ? inputs : outputs;
                std::vector<int> values = parse_bits(text, order.size(), where);
                for (size_t index = 0; index < order.size(); ++index)
                    (tag == "pi" ? test->input : test_po)[order[index]] = values[index];
            } else {
                int chain;
                std::string text;
                fields >> chain >> text;
                if (chain < 0 || chain >= (int)chains.size()) throw std::runtime_error(where + ": no such chain");
                std::vector<int> values = parse_bits(text, chains[chain].size(), where);
                for (size_t position = 0; position < values.size(); ++position) {
                    int flop = chains[chain][position];
                    if (tag == "load") {
                        test->load_known[flop] = values[position] >= 0;
                        test->load[flop] = (uint8_t)(values[position] > 0);
                    } else {
                        test_unload[flop] = values[position];
                    }
                }
            }
        } else if (tag == "end") {
            if (!test) throw std::runtime_error(where + ": end outside a pattern");
            po.push_back(test_po);
            unload.push_back(test_unload);
            test = nullptr;
        } else {
            throw std::runtime_error(where + ": unknown line");
        }
        if (fields.fail()) throw std::runtime_error(where + ": unreadable line");
    }
    if (!format || sha.empty()) throw std::runtime_error(path + ": no format or netlist checksum line");
    int scan = 0;
    for (const Flop& flop : m.flops) scan += flop.scan;
    if (cells_read != scan) throw std::runtime_error(path + ": " + std::to_string(cells_read) + " scan cells listed, netlist has " + std::to_string(scan));
    if (flush_lines != 2 * (int)chains.size()) throw std::runtime_error(path + ": chain test incomplete");
    if (test) throw std::runtime_error(path + ": last pattern has no end");
    if (tests.empty()) throw std::runtime_error(path + ": no patterns");
    return (int)tests.size();
}

// Fault-simulate the given patterns and check their expected values
void Engine::grade() {
    std::vector<int> targets;
    for (int rep : reps)
        if (faults[rep].cls == C_NONE) targets.push_back(rep);
    std::cout << "Grading " << tests.size() << " patterns on " << targets.size() << " collapsed faults" << std::endl;
    for (size_t first = 0; first < tests.size() && !targets.empty(); first += 64) {
        std::vector<Test> made(tests.begin() + first, tests.begin() + std::min(tests.size(), first + 64));
        std::vector<uint64_t> detect, possible;
        fault_sim(block_of(made), targets, detect, possible);
        std::vector<int> left;
        for (size_t index = 0; index < targets.size(); ++index) {
            Fault& fault = faults[targets[index]];
            if (detect[index]) {
                fault.cls = C_DT;
                fault.cause.clear();
                fault.pattern = (int)first + __builtin_ctzll(detect[index]);
            } else {
                if (possible[index] && fault.cause.empty()) fault.cause = "possibly detected by a pattern";
                left.push_back(targets[index]);
            }
        }
        targets.swap(left);
    }
    std::cout << "Graded: " << targets.size() << " collapsed faults not detected by the patterns" << std::endl;
}
