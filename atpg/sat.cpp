// Deterministic top-up by SAT on the capture model
#include <cadical.hpp>

#include <algorithm>
#include <atomic>
#include <chrono>
#include <functional>
#include <iostream>
#include <thread>
#include <unordered_map>

#include "faults.hpp"

namespace {

// Dual-rail literals of a three-valued signal: one true means 1, zero true means 0
struct Rail {
    int one;
    int zero;
};

class Encoder {
public:
    CaDiCaL::Solver solver;
    int variables = 1;
    int truth;

    Encoder() {
        truth = fresh();
        solver.add(truth);
        solver.add(0);
    }
    int fresh() { return ++variables; }
    bool is_true(int lit) const { return lit == truth; }
    bool is_false(int lit) const { return lit == -truth; }

    int both(int a, int b) {
        if (is_false(a) || is_false(b)) return -truth;
        if (is_true(a)) return b;
        if (is_true(b)) return a;
        if (a == b) return a;
        if (a == -b) return -truth;
        int z = fresh();
        clause({-z, a});
        clause({-z, b});
        clause({z, -a, -b});
        return z;
    }
    int either(int a, int b) { return -both(-a, -b); }
    void clause(std::initializer_list<int> lits) {
        for (int lit : lits) solver.add(lit);
        solver.add(0);
    }

    Rail constant(int bit) { return bit ? Rail{truth, -truth} : Rail{-truth, truth}; }
    Rail unknown() { return Rail{-truth, -truth}; }
    Rail binary() {
        int v = fresh();
        return Rail{v, -v};
    }
    Rail r_not(Rail a) { return Rail{a.zero, a.one}; }
    Rail r_and(Rail a, Rail b) { return Rail{both(a.one, b.one), either(a.zero, b.zero)}; }
    Rail r_or(Rail a, Rail b) { return Rail{either(a.one, b.one), both(a.zero, b.zero)}; }
    Rail r_xor(Rail a, Rail b) {
        return Rail{either(both(a.one, b.zero), both(a.zero, b.one)), either(both(a.one, b.one), both(a.zero, b.zero))};
    }
    Rail r_mux(Rail s, Rail a, Rail b) {
        return Rail{either(either(both(s.zero, a.one), both(s.one, b.one)), both(a.one, b.one)),
                    either(either(both(s.zero, a.zero), both(s.one, b.zero)), both(a.zero, b.zero))};
    }
    // Known in both and different
    int differ(Rail good, Rail bad) { return either(both(good.one, bad.zero), both(good.zero, bad.one)); }
};

enum Outcome { O_TEST, O_UNTESTABLE, O_ABORTED };

struct Result {
    Outcome outcome = O_ABORTED;
    std::vector<std::pair<int, int>> ports;  // port, value
    std::vector<std::pair<int, int>> flops;  // flop, value
};

}  // namespace

// One fault, SRAM outputs unknown (free when sram_free), on the capture cycle of a capture pattern
static Result generate(const Engine& engine, const Fault& fault, bool sram_free, long conflict_limit) {
    const Model& m = engine.m;
    const Cell& cell = m.cells[fault.cell];
    int output_pin = (int)cell.in.size();
    Result result;

    // Forward region of the fault and what observes it
    std::unordered_map<int, char> faulty_net;
    std::vector<int> region_nodes, observe_flops, observe_ports;
    std::unordered_map<int, char> node_in_region, flop_seen, port_seen;
    std::vector<int> stack;
    if (cell.kind == FLOP) {
        flop_seen[cell.flop] = 1;
        observe_flops.push_back(cell.flop);
        if (fault.pin == output_pin) {
            faulty_net[m.flops[cell.flop].read[R_Q]] = 1;
            stack.push_back(m.flops[cell.flop].read[R_Q]);
        }
    } else {
        for (int node : m.cell_nodes[fault.cell]) {
            node_in_region[node] = 1;
            region_nodes.push_back(node);
            faulty_net[m.nodes[node].out] = 1;
            stack.push_back(m.nodes[node].out);
        }
    }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        for (const Reader& reader : m.readers[net]) {
            if (reader.kind == 0) {
                if (node_in_region.count(reader.index)) continue;
                node_in_region[reader.index] = 1;
                region_nodes.push_back(reader.index);
                int out = m.nodes[reader.index].out;
                if (!faulty_net.count(out)) {
                    faulty_net[out] = 1;
                    stack.push_back(out);
                }
            } else if (reader.kind == 1) {
                if (!m.flops[reader.index].scan || flop_seen.count(reader.index)) continue;
                flop_seen[reader.index] = 1;
                observe_flops.push_back(reader.index);
            } else if (reader.kind == 2) {
                if (port_seen.count(reader.index)) continue;
                port_seen[reader.index] = 1;
                observe_ports.push_back(reader.index);
            }
        }
    }
    if (observe_flops.empty() && observe_ports.empty()) {
        result.outcome = O_UNTESTABLE;
        return result;
    }
    std::sort(region_nodes.begin(), region_nodes.end(), [&](int a, int b) { return m.nodes[a].level < m.nodes[b].level; });

    // Good values on demand, from the sources up
    Encoder enc;
    enc.solver.set("quiet", 1);
    std::unordered_map<int, Rail> good, bad;
    std::unordered_map<int, int> port_var, flop_var;
    static thread_local std::vector<int> net_driver;
    if (net_driver.size() != (size_t)m.nets) {
        net_driver.assign(m.nets, -1);
        for (size_t index = 0; index < m.nodes.size(); ++index) net_driver[m.nodes[index].out] = (int)index;
    }
    std::unordered_map<int, int> port_of_net;
    for (size_t index = 0; index < m.ports.size(); ++index)
        if (m.ports[index].input) {
            port_of_net[m.ports[index].net] = (int)index;
            if (m.ports[index].net_b >= 0) port_of_net[m.ports[index].net_b] = (int)index;
        }

    std::function<Rail(int)> good_value;
    auto eval_rpn = [&](const Node& node, const std::vector<Rail>& in) {
        std::vector<Rail> stack_rails;
        for (int token : m.types[m.cells[node.cell].type].rpn) {
            switch (token) {
            case T_NOT: stack_rails.back() = enc.r_not(stack_rails.back()); break;
            case T_AND: { Rail b = stack_rails.back(); stack_rails.pop_back(); stack_rails.back() = enc.r_and(stack_rails.back(), b); break; }
            case T_OR: { Rail b = stack_rails.back(); stack_rails.pop_back(); stack_rails.back() = enc.r_or(stack_rails.back(), b); break; }
            case T_XOR: { Rail b = stack_rails.back(); stack_rails.pop_back(); stack_rails.back() = enc.r_xor(stack_rails.back(), b); break; }
            case T_ZERO: stack_rails.push_back(enc.constant(0)); break;
            case T_ONE: stack_rails.push_back(enc.constant(1)); break;
            default: stack_rails.push_back(in[token]); break;
            }
        }
        return stack_rails.back();
    };
    auto node_value = [&](const Node& node, const std::vector<Rail>& in) {
        switch (node.op) {
        case N_COMB: return eval_rpn(node, in);
        case N_LATCH: return enc.r_mux(in[2], enc.r_or(in[0], in[1]), in[3]);
        case N_GATE: return enc.r_and(in[0], in[1]);
        case N_PAD: return in[0];
        }
        return enc.unknown();
    };
    auto source_value = [&](int net) -> Rail {
        if (net == m.x_net) return enc.unknown();
        if (net == m.zero_net) return enc.constant(0);
        auto port = port_of_net.find(net);
        if (port != port_of_net.end()) {
            const Port& p = m.ports[port->second];
            if (p.net_b >= 0) return enc.constant(net == p.net_b ? 1 : 0);
            if (p.name == "scan_en") return enc.constant(0);
            if (p.name == "rst_n") return enc.constant(1);
            if (engine.constant_input[port->second] >= 0) return enc.constant(engine.constant_input[port->second]);
            Rail rail = enc.binary();
            port_var[port->second] = rail.one;
            return rail;
        }
        return enc.unknown();
    };
    std::unordered_map<int, int> q_flop;
    for (size_t index = 0; index < m.flops.size(); ++index) q_flop[m.flops[index].read[R_Q]] = (int)index;
    good_value = [&](int root) -> Rail {
        auto found = good.find(root);
        if (found != good.end()) return found->second;
        // Iterative post-order over drivers
        std::vector<std::pair<int, int>> work{{root, 0}};
        while (!work.empty()) {
            auto& [net, state] = work.back();
            if (good.count(net)) {
                work.pop_back();
                continue;
            }
            int node_index = net_driver[net];
            if (node_index < 0) {
                Rail rail;
                auto flop = q_flop.find(net);
                if (flop != q_flop.end()) {
                    if (m.flops[flop->second].scan) {
                        rail = enc.binary();
                        flop_var[flop->second] = rail.one;
                    } else {
                        rail = enc.unknown();
                    }
                } else if (port_of_net.count(net) || net == m.x_net || net == m.zero_net) {
                    rail = source_value(net);
                } else if (sram_free && m.sram_output[net]) {
                    rail = enc.binary();
                } else {
                    rail = enc.unknown();
                }
                good[net] = rail;
                work.pop_back();
                continue;
            }
            const Node& node = m.nodes[node_index];
            if (state == 0) {
                state = 1;
                for (int input = 0; input < node.count; ++input) {
                    int in = m.node_in[node.first + input];
                    if (!good.count(in)) work.push_back({in, 0});
                }
                continue;
            }
            std::vector<Rail> in(node.count);
            for (int input = 0; input < node.count; ++input) in[input] = good.at(m.node_in[node.first + input]);
            good[net] = node_value(node, in);
            work.pop_back();
        }
        return good.at(root);
    };

    // Faulty values over the region
    auto bad_value = [&](int net) { return faulty_net.count(net) ? bad.at(net) : good_value(net); };
    if (cell.kind == FLOP && fault.pin == output_pin) bad[m.flops[cell.flop].read[R_Q]] = enc.constant(fault.bit);
    for (int node_index : region_nodes) {
        const Node& node = m.nodes[node_index];
        std::vector<Rail> in(node.count);
        for (int input = 0; input < node.count; ++input) {
            int net = m.node_in[node.first + input];
            in[input] = bad_value(net);
            if (node.cell == fault.cell && m.node_pin[node.first + input] == fault.pin) in[input] = enc.constant(fault.bit);
        }
        Rail out = node_value(node, in);
        if (node.cell == fault.cell && fault.pin == output_pin && node.op != N_LATCH) out = enc.constant(fault.bit);
        bad[node.out] = out;
    }

    // Observation: flops' next state and strobed outputs
    auto flop_next = [&](const Flop& flop, bool faulty) {
        Rail read[R_COUNT];
        for (int slot = 0; slot < R_COUNT; ++slot) read[slot] = faulty ? bad_value(flop.read[slot]) : good_value(flop.read[slot]);
        if (faulty && flop.cell == fault.cell && fault.pin < output_pin) {
            const std::string& pin = m.types[cell.type].pins[fault.pin];
            Rail forced = enc.constant(fault.bit);
            if (pin == "D") read[R_D] = forced;
            else if (pin == "SCD") read[R_SCD] = forced;
            else if (pin == "SCE") read[R_SCE] = forced;
            else if (pin == "CLK") read[R_CLKA] = read[R_CLKB] = forced;
            else if (pin == "RESET_B") read[R_RBA] = read[R_RBB] = forced;
        }
        Rail edge{enc.both(read[R_CLKA].zero, read[R_CLKB].one), enc.either(read[R_CLKA].one, read[R_CLKB].zero)};
        Rail data = enc.r_mux(read[R_SCE], read[R_D], read[R_SCD]);
        Rail held = enc.r_mux(edge, read[R_Q], data);
        return enc.r_and(enc.r_and(read[R_RBA], read[R_RBB]), held);
    };
    std::vector<int> detections;
    for (int flop : observe_flops) {
        int lit = enc.differ(flop_next(m.flops[flop], false), flop_next(m.flops[flop], true));
        if (!enc.is_false(lit)) detections.push_back(lit);
    }
    for (int port : observe_ports) {
        int lit = enc.differ(good_value(m.ports[port].net), bad_value(m.ports[port].net));
        if (!enc.is_false(lit)) detections.push_back(lit);
    }
    if (detections.empty()) {
        result.outcome = O_UNTESTABLE;
        return result;
    }
    for (int lit : detections) enc.solver.add(lit);
    enc.solver.add(0);
    enc.solver.limit("conflicts", (int)conflict_limit);
    int status = enc.solver.solve();
    if (status == 20) {
        result.outcome = O_UNTESTABLE;
    } else if (status == 10) {
        result.outcome = O_TEST;
        for (auto& [port, var] : port_var) result.ports.push_back({port, enc.solver.val(var) > 0 ? 1 : 0});
        for (auto& [flop, var] : flop_var) result.flops.push_back({flop, enc.solver.val(var) > 0 ? 1 : 0});
        std::sort(result.ports.begin(), result.ports.end());
        std::sort(result.flops.begin(), result.flops.end());
    }
    return result;
}

void Engine::sat_topup(int conflict_limit, double budget_seconds) {
    auto start = std::chrono::steady_clock::now();
    auto elapsed = [&] { return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count(); };
    std::vector<int> targets;
    for (int rep : reps)
        if (faults[rep].cls == C_NONE && (unit.empty() || m.cells[faults[rep].cell].unit == unit)) targets.push_back(rep);
    std::cout << "SAT: " << targets.size() << " collapsed faults left, " << conflict_limit << " conflicts each, budget "
              << budget_seconds << " s" << std::endl;

    const int chunk_size = 256;
    int tested = 0, untestable = 0, sram_needed = 0, aborted = 0, unconfirmed = 0, over_budget = 0;
    std::vector<char> tried(faults.size(), 0);
    while (true) {
        std::vector<int> chunk;
        for (int rep : targets)
            if (!tried[rep] && faults[rep].cls == C_NONE) {
                chunk.push_back(rep);
                if ((int)chunk.size() == chunk_size) break;
            }
        if (chunk.empty()) break;
        if (elapsed() > budget_seconds) {
            for (int rep : targets)
                if (!tried[rep] && faults[rep].cls == C_NONE) {
                    faults[rep].cls = C_ND;
                    faults[rep].cause = "not tried: SAT budget spent";
                    ++over_budget;
                }
            break;
        }
        for (int rep : chunk) tried[rep] = 1;

        // Test generation, one fault a thread
        std::vector<Result> results(chunk.size());
        std::atomic<int> next{0};
        std::vector<std::thread> pool;
        for (int thread = 0; thread < threads; ++thread)
            pool.emplace_back([&] {
                for (int index = next++; index < (int)chunk.size(); index = next++) {
                    results[index] = generate(*this, faults[chunk[index]], false, conflict_limit);
                    if (results[index].outcome == O_UNTESTABLE) {
                        Result relaxed = generate(*this, faults[chunk[index]], true, conflict_limit);
                        if (relaxed.outcome == O_TEST) results[index].outcome = O_ABORTED, results[index].ports = {{-1, 0}};
                        else if (relaxed.outcome == O_ABORTED) results[index].ports = {{-2, 0}};
                    }
                }
            });
        for (std::thread& worker : pool) worker.join();

        // Merge compatible cubes into patterns, in fault order
        std::vector<Test> made;
        std::vector<std::vector<int8_t>> cubes;
        std::mt19937_64 fill(seed ^ (0x9e3779b97f4a7c15ull * (tests.size() + 1)));
        for (size_t index = 0; index < chunk.size(); ++index) {
            Fault& fault = faults[chunk[index]];
            Result& r = results[index];
            if (r.outcome == O_UNTESTABLE) {
                fault.cls = C_AU;
                fault.cause = r.ports.empty() ? "proven untestable in the capture cycle (SAT)"
                                              : "untestable in the capture cycle with SRAM outputs unknown; undecided with them free";
                ++untestable;
                continue;
            }
            if (r.outcome == O_ABORTED) {
                if (!r.ports.empty() && r.ports[0].first == -1) {
                    fault.cls = C_AU;
                    fault.cause = "needs a known SRAM output";
                    ++sram_needed;
                } else {
                    fault.cause = fault.cause.empty() ? "SAT aborted at the conflict limit" : fault.cause + "; SAT aborted";
                    ++aborted;
                }
                continue;
            }
            ++tested;
            if (grading) {
                fault.cause = fault.cause.empty() ? "testable (SAT test found), not detected by the patterns"
                                                  : fault.cause + "; testable (SAT test found)";
                continue;
            }
            int placed = -1;
            for (size_t cube = 0; cube < cubes.size() && placed < 0; ++cube) {
                bool fits = true;
                for (auto& [port, value] : r.ports)
                    if (cubes[cube][port] >= 0 && cubes[cube][port] != value) fits = false;
                for (auto& [flop, value] : r.flops)
                    if (cubes[cube][m.ports.size() + flop] >= 0 && cubes[cube][m.ports.size() + flop] != value) fits = false;
                if (fits) placed = (int)cube;
            }
            if (placed < 0) {
                if (cubes.size() == 64) {
                    fault.cause = "";
                    tried[chunk[index]] = 0;
                    continue;
                }
                placed = (int)cubes.size();
                cubes.push_back(std::vector<int8_t>(m.ports.size() + m.flops.size(), -1));
            }
            for (auto& [port, value] : r.ports) cubes[placed][port] = (int8_t)value;
            for (auto& [flop, value] : r.flops) cubes[placed][m.ports.size() + flop] = (int8_t)value;
        }
        for (auto& cube : cubes) {
            Test test;
            test.kind = "capture";
            test.input.assign(m.ports.size(), -1);
            for (size_t index = 0; index < m.ports.size(); ++index) {
                const Port& port = m.ports[index];
                if (!port.input || port.net_b >= 0) continue;
                if (constant_input[index] >= 0) test.input[index] = constant_input[index];
                else if (port.name == "scan_en") test.input[index] = 0;
                else if (port.name == "rst_n") test.input[index] = 1;
                else test.input[index] = cube[index] >= 0 ? cube[index] : (int)(fill() & 1);
            }
            test.load.assign(m.flops.size(), 0);
            test.load_known.assign(m.flops.size(), 0);
            for (size_t index = 0; index < m.flops.size(); ++index) {
                if (!m.flops[index].scan) continue;
                int value = cube[m.ports.size() + index];
                test.load[index] = (uint8_t)(value >= 0 ? value : (int)(fill() & 1));
                test.load_known[index] = 1;
            }
            made.push_back(test);
        }

        // Simulate the new patterns on every fault still open
        if (!made.empty()) {
            std::vector<int> open;
            for (int rep : targets)
                if (faults[rep].cls == C_NONE) open.push_back(rep);
            std::vector<uint64_t> detect, possible;
            fault_sim(block_of(made), open, detect, possible);
            commit(made, open, detect, possible, "possibly detected by a pattern");
        }
        for (size_t index = 0; index < chunk.size(); ++index) {
            Fault& fault = faults[chunk[index]];
            if (results[index].outcome == O_TEST && fault.cls == C_NONE && tried[chunk[index]]) {
                fault.cause = "SAT test not confirmed by simulation";
                ++unconfirmed;
            }
        }
        std::cout << "SAT chunk: " << tested << " tests, " << untestable << " untestable, " << sram_needed
                  << " need an SRAM output, " << aborted << " aborted, " << unconfirmed << " not confirmed, "
                  << tests.size() << " patterns (" << elapsed() << " s)" << std::endl;
    }

    // What is still open: possibly detected, else not detected
    for (int rep : reps) {
        Fault& fault = faults[rep];
        if (fault.cls != C_NONE) continue;
        if (fault.cause.find("possibly") != std::string::npos) fault.cls = C_PT;
        else {
            fault.cls = C_ND;
            if (fault.cause.empty()) fault.cause = "not targeted";
        }
    }
    std::cout << "SAT done: " << tested << " tests, " << untestable << " untestable, " << sram_needed
              << " need an SRAM output, " << aborted << " aborted, " << unconfirmed << " not confirmed, "
              << over_budget << " over budget (" << elapsed() << " s)" << std::endl;
}
