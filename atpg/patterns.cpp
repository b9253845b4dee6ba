// Structural classes, chain test and random patterns
#include <algorithm>
#include <atomic>
#include <chrono>
#include <functional>
#include <iostream>
#include <stdexcept>
#include <thread>

#include "faults.hpp"

static void parallel(int threads, int count, const std::function<void(int, int)>& body) {
    std::atomic<int> next{0};
    std::vector<std::thread> pool;
    for (int thread = 0; thread < threads; ++thread)
        pool.emplace_back([&, thread] {
            for (int index = next++; index < count; index = next++) body(index, thread);
        });
    for (std::thread& worker : pool) worker.join();
}

static double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Sources of a cycle with a value per port, a clock word and states
void load_sources(const Model& m, std::vector<V>& net, const std::vector<V>& port_value, V clock_b,
                         const std::vector<V>& state, const std::vector<V>* latch, const Simulator& sim) {
    for (size_t index = 0; index < m.ports.size(); ++index) {
        const Port& port = m.ports[index];
        if (!port.input) continue;
        net[port.net] = port_value[index];
        if (port.net_b >= 0) {
            net[port.net] = v_const(0);
            net[port.net_b] = clock_b;
        }
    }
    for (size_t index = 0; index < m.flops.size(); ++index) {
        const Flop& flop = m.flops[index];
        V value = state[index];
        int output_pin = (int)m.cells[flop.cell].in.size();
        for (const Injection& fault : sim.by_cell[flop.cell])
            if (fault.pin == output_pin) value = v_force(value, fault.mask, fault.bit);
        net[flop.read[R_Q]] = value;
    }
    for (int index : m.clock_gates) net[m.latch_state[index]] = latch ? (*latch)[index] : v_x();
    for (size_t sram = 0; sram < m.srams_out.size(); ++sram)
        for (int out : m.srams_out[sram])
            if (out >= 0) net[out] = v_x();
    net[m.x_net] = v_x();
    net[m.zero_net] = v_const(0);
}

// Site of a fault: the net it sits on and the cell kind
static int site_net(const Model& m, const Fault& fault) {
    const Cell& cell = m.cells[fault.cell];
    if (fault.pin == (int)cell.in.size()) return cell.kind == FLOP ? m.flops[cell.flop].read[R_Q] : cell.out;
    return cell.in[fault.pin];
}

void Engine::structural_classes() {
    // Nets that reach a scan flop or an output, and nets that reach an SRAM input
    std::vector<char> observed(m.nets, 0), to_sram(m.nets, 0);
    for (const Flop& flop : m.flops)
        if (flop.scan)
            for (int slot = 0; slot < R_COUNT; ++slot) observed[flop.read[slot]] = 1;
    for (const Port& port : m.ports)
        if (!port.input) observed[port.net] = 1;
    for (const auto& inputs : m.srams_in)
        for (int net : inputs)
            if (net >= 0) to_sram[net] = 1;
    for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
        const Node& node = m.nodes[*it];
        for (int input = 0; input < node.count; ++input) {
            int net = m.node_in[node.first + input];
            observed[net] |= observed[node.out];
            to_sram[net] |= to_sram[node.out];
        }
    }

    // Constant nets from the tie cells alone, and with the test-mode pins held too
    auto constants = [&](bool pins) {
        std::vector<V> net(m.nets, v_x());
        std::vector<V> inputs(m.ports.size(), v_x());
        if (pins)
            for (size_t index = 0; index < m.ports.size(); ++index)
                if (constant_input[index] >= 0) inputs[index] = v_const(constant_input[index]);
        Simulator sim(m);
        std::vector<V> state(m.flops.size(), v_x());
        load_sources(m, net, inputs, pins ? v_const(1) : v_x(), state, nullptr, sim);
        sim.eval_all(net);
        return net;
    };
    std::vector<V> tied = constants(false), held = constants(true);
    auto constant_value = [&](const std::vector<V>& net, int site) {
        V a = net[site];
        V b = m.primed[site] >= 0 ? net[m.primed[site]] : a;
        if (v_known(a) != ALL || !v_equal(a, b)) return -1;
        return a.one == ALL ? 1 : 0;
    };

    int counts[C_COUNT] = {};
    for (int rep : reps) {
        Fault& fault = faults[rep];
        const Cell& cell = m.cells[fault.cell];
        bool seen, sram_only;
        if (cell.kind == FLOP) {
            seen = m.flops[cell.flop].scan;
            sram_only = false;
        } else {
            seen = cell.out >= 0 && observed[cell.out];
            sram_only = !seen && cell.out >= 0 && to_sram[cell.out];
        }
        int net = site_net(m, fault);
        if (!seen && !sram_only) {
            fault.cls = C_UU;
        } else if (sram_only) {
            fault.cls = C_AU;
            fault.cause = "reaches only SRAM inputs";
        } else if (net >= 0 && constant_value(tied, net) == fault.bit) {
            fault.cls = C_TI;
        } else if (net >= 0 && constant_value(held, net) == fault.bit) {
            fault.cls = C_AU;
            fault.cause = "held by the test-mode pins";
        }
        ++counts[fault.cls];
    }
    std::cout << "Structural classes of " << reps.size() << " collapsed faults: UU " << counts[C_UU] << ", TI "
              << counts[C_TI] << ", AU " << counts[C_AU] << ", left " << counts[C_NONE] << std::endl;
}

void Engine::chain_test() {
    auto start = std::chrono::steady_clock::now();
    const int cycles = chain_length + 24;
    flush_in.resize(cycles);
    for (int cycle = 0; cycle < cycles; ++cycle) flush_in[cycle] = (cycle % 4) >= 2;

    // Nodes that shifting needs: scan data, scan enable, clocks, resets and scan outputs
    std::vector<char> cone(m.nets, 0), enable(m.nets, 0);
    for (const Flop& flop : m.flops) {
        if (!flop.scan) continue;
        for (int slot : {R_SCD, R_SCE, R_CLKA, R_CLKB, R_RBA, R_RBB, R_Q}) cone[flop.read[slot]] = 1;
        enable[flop.read[R_SCE]] = 1;
    }
    for (int port : scan_out) cone[m.ports[port].net] = 1;
    for (size_t index = 0; index < m.cells.size(); ++index)
        if (m.cells[index].kind == ICG) enable[m.cells[index].in[1]] = 1;
    for (auto it = m.order.rbegin(); it != m.order.rend(); ++it) {
        const Node& node = m.nodes[*it];
        for (int input = 0; input < node.count; ++input) {
            int net = m.node_in[node.first + input];
            if (cone[node.out] && !(node.op == N_LATCH && input == 0)) cone[net] = 1;
            enable[net] |= enable[node.out];
        }
    }
    std::vector<char> active(m.nodes.size(), 0);
    int active_count = 0;
    for (size_t index = 0; index < m.nodes.size(); ++index) active_count += active[index] = cone[m.nodes[index].out];

    // Values in shift mode with every flop unknown: a fault at its site's value is never excited
    std::vector<V> shift_value(m.nets, v_x());
    {
        std::vector<V> inputs(m.ports.size(), v_x()), state(m.flops.size(), v_x());
        for (size_t index = 0; index < m.ports.size(); ++index)
            if (constant_input[index] >= 0) inputs[index] = v_const(constant_input[index]);
        inputs[m.port("scan_en")] = v_const(1);
        inputs[m.port("rst_n")] = v_const(1);
        Simulator sim(m);
        load_sources(m, shift_value, inputs, v_const(1), state, nullptr, sim);
        sim.eval_all(shift_value);
    }
    auto not_excited = [&](const Fault& fault) {
        int net = site_net(m, fault);
        if (net < 0) return false;
        V a = shift_value[net];
        V b = m.primed[net] >= 0 ? shift_value[m.primed[net]] : a;
        return v_known(a) == ALL && v_equal(a, b) && (a.one == ALL) == (fault.bit == 1);
    };

    // Faults that can change what shifting gives
    std::vector<int> shift_faults, enable_faults;
    int idle = 0;
    for (int rep : reps) {
        Fault& fault = faults[rep];
        if (fault.cls != C_NONE) continue;
        const Cell& cell = m.cells[fault.cell];
        if (!unit.empty() && cell.unit != unit) continue;
        const std::string& pin = fault.pin < (int)cell.in.size() ? m.types[cell.type].pins[fault.pin] : "out";
        bool in_cone, in_enable;
        if (cell.kind == FLOP) {
            in_cone = pin != "D";
            in_enable = pin == "SCE";
        } else if (cell.kind == ICG) {
            in_cone = pin != "GATE" && cell.out >= 0 && cone[cell.out];
            in_enable = pin == "SCE";
        } else {
            in_cone = cell.out >= 0 && cone[cell.out];
            in_enable = cell.out >= 0 && enable[cell.out];
        }
        if ((in_enable || in_cone) && not_excited(fault)) {
            ++idle;
            continue;
        }
        if (in_enable) enable_faults.push_back(rep);
        else if (in_cone) shift_faults.push_back(rep);
    }
    std::cout << "Chain test: " << cycles << " shift cycles after a reset, " << active_count << " of " << m.nodes.size()
              << " nodes shift, " << shift_faults.size() << " faults in the shift paths, " << enable_faults.size()
              << " in the scan enable paths, " << idle << " never excited in shift" << std::endl;

    // One run of the flush on 64 machines; returns detected and possible masks
    auto run = [&](Simulator& sim, const std::vector<char>* nodes_used, std::vector<std::vector<V>>* outputs,
                   uint64_t& detected, uint64_t& possible) {
        std::vector<V> net(m.nets, v_x()), state(m.flops.size(), v_x()), next, latch(m.cells.size(), v_x());
        std::vector<V> inputs(m.ports.size(), v_const(0));
        for (size_t index = 0; index < m.ports.size(); ++index)
            if (constant_input[index] >= 0) inputs[index] = v_const(constant_input[index]);
        inputs[m.port("scan_en")] = v_const(1);
        detected = possible = 0;
        for (int cycle = -1; cycle < cycles; ++cycle) {
            inputs[m.port("rst_n")] = v_const(cycle >= 0);
            for (int chain = 0; chain < 4; ++chain) inputs[scan_in[chain]] = v_const(cycle >= 0 ? flush_in[cycle] : 0);
            load_sources(m, net, inputs, v_const(cycle >= 0), state, &latch, sim);
            sim.eval_all(net, nodes_used);
            if (cycle >= 0) {
                for (int chain = 0; chain < 4; ++chain) {
                    V value = net[m.ports[scan_out[chain]].net];
                    if (outputs) (*outputs)[chain][cycle] = value;
                    else {
                        int expect = flush_out[chain][cycle];
                        if (expect < 0) continue;
                        V good = v_const(expect);
                        detected |= v_differ(good, value);
                        possible |= ~v_known(value);
                    }
                }
            }
            sim.capture(net, next);
            state.swap(next);
            for (int index : m.clock_gates) latch[index] = net[m.latch_b[index]];
        }
    };

    // Good machine
    {
        Simulator sim(m);
        std::vector<std::vector<V>> outputs(4, std::vector<V>(cycles));
        uint64_t detected, possible;
        run(sim, nullptr, &outputs, detected, possible);
        flush_out.assign(4, std::vector<int>(cycles, -1));
        int known = 0;
        for (int chain = 0; chain < 4; ++chain)
            for (int cycle = 0; cycle < cycles; ++cycle) {
                V value = outputs[chain][cycle];
                if (value.one == ALL) flush_out[chain][cycle] = 1;
                else if (value.zero == ALL) flush_out[chain][cycle] = 0;
                known += flush_out[chain][cycle] >= 0;
            }
        std::cout << "Chain test good machine: " << known << " of " << 4 * cycles << " strobes known ("
                  << seconds_since(start) << " s)" << std::endl;
    }

    // Faulty machines, 64 at a time
    // Nodes for a batch of scan enable faults: the shift nodes and the data and gate inputs of what they reach
    std::vector<int> net_driver(m.nets, -1);
    for (size_t index = 0; index < m.nodes.size(); ++index) net_driver[m.nodes[index].out] = (int)index;
    auto enable_nodes = [&](const std::vector<int>& list, int begin, int end, std::vector<char>& used) {
        used = active;
        std::vector<int> stack, back;
        std::vector<char> seen(m.nets, 0);
        for (int index = begin; index < end; ++index) {
            const Fault& fault = faults[list[index]];
            const Cell& cell = m.cells[fault.cell];
            if (cell.kind == FLOP) back.push_back(m.flops[cell.flop].read[R_D]);
            else if (cell.kind == ICG) back.push_back(cell.in[0]);
            else if (cell.out >= 0) stack.push_back(cell.out);
        }
        while (!stack.empty()) {
            int net = stack.back();
            stack.pop_back();
            if (seen[net]) continue;
            seen[net] = 1;
            for (const Reader& reader : m.readers[net]) {
                if (reader.kind == 0) {
                    const Node& node = m.nodes[reader.index];
                    if (node.op == N_LATCH) back.push_back(m.node_in[node.first]);
                    else stack.push_back(node.out);
                } else if (reader.kind == 1 && reader.slot == R_SCE) {
                    back.push_back(m.flops[reader.index].read[R_D]);
                }
            }
        }
        std::vector<char> marked(m.nets, 0);
        while (!back.empty()) {
            int net = back.back();
            back.pop_back();
            if (marked[net]) continue;
            marked[net] = 1;
            int node = net_driver[net];
            if (node < 0) continue;
            used[node] = 1;
            for (int input = 0; input < m.nodes[node].count; ++input) back.push_back(m.node_in[m.nodes[node].first + input]);
        }
    };

    auto simulate = [&](const std::vector<int>& list, bool enable_group) {
        int batches = ((int)list.size() + 63) / 64;
        std::vector<Simulator> sims(threads, Simulator(m));
        std::atomic<int> found{0};
        parallel(threads, batches, [&](int batch, int thread) {
            std::vector<Injection> injections;
            int begin = batch * 64, end = std::min((int)list.size(), begin + 64);
            for (int index = begin; index < end; ++index) {
                const Fault& fault = faults[list[index]];
                injections.push_back({fault.cell, fault.pin, 1ull << (index - begin), fault.bit});
            }
            Simulator& sim = sims[thread];
            sim.inject(injections);
            uint64_t detected, possible;
            std::vector<char> used;
            if (enable_group) enable_nodes(list, begin, end, used);
            run(sim, enable_group ? &used : &active, nullptr, detected, possible);
            sim.clear();
            for (int index = begin; index < end; ++index) {
                Fault& fault = faults[list[index]];
                uint64_t bit = 1ull << (index - begin);
                if (detected & bit) {
                    fault.cls = C_DT_CHAIN;
                    ++found;
                } else if (possible & bit) {
                    fault.cause = "possibly detected by the chain test";
                }
            }
        });
        return found.load();
    };
    int shift_found = simulate(shift_faults, false);
    std::cout << "Chain test: " << shift_found << " of " << shift_faults.size() << " shift path faults detected ("
              << seconds_since(start) << " s)" << std::endl;
    int enable_found = simulate(enable_faults, true);
    std::cout << "Chain test: " << enable_found << " of " << enable_faults.size() << " scan enable faults detected ("
              << seconds_since(start) << " s)" << std::endl;
}

static void make_block(const Engine& engine, const Model& m, std::mt19937_64& random, int first_pattern,
                        std::vector<Test>& made) {
    Block block;
    block.valid = ALL;
    block.inputs.assign(m.ports.size(), v_x());
    block.state.assign(m.flops.size(), v_x());
    block.clock_b = v_const(1);
    block.strobe = ALL;
    made.assign(64, Test{});
    for (size_t index = 0; index < m.ports.size(); ++index) {
        if (!m.ports[index].input) continue;
        if (engine.constant_input[index] >= 0) block.inputs[index] = v_const(engine.constant_input[index]);
        else {
            uint64_t word = random();
            block.inputs[index] = V{word, ~word};
        }
    }
    block.inputs[m.port("scan_en")] = v_const(0);
    block.inputs[m.port("rst_n")] = v_const(1);
    for (size_t index = 0; index < m.flops.size(); ++index) {
        if (!m.flops[index].scan) continue;
        uint64_t word = random();
        block.state[index] = V{word, ~word};
    }

    // The first two patterns of all test the asynchronous reset, the second with every flop at 1
    if (first_pattern == 0) {
        for (int bit = 0; bit < 2; ++bit) {
            uint64_t mask = 1ull << bit;
            block.clock_b = v_force(block.clock_b, mask, 0);
            block.strobe &= ~mask;
            block.inputs[m.port("rst_n")] = v_force(block.inputs[m.port("rst_n")], mask, 0);
        }
        for (size_t index = 0; index < m.flops.size(); ++index)
            if (m.flops[index].scan) block.state[index] = v_force(block.state[index], 2, 1);
    }
    for (int bit = 0; bit < 64; ++bit) {
        Test& test = made[bit];
        test.kind = (block.clock_b.zero >> bit) & 1 ? "reset" : "capture";
        test.input.assign(m.ports.size(), -1);
        for (size_t index = 0; index < m.ports.size(); ++index) {
            if (!m.ports[index].input || m.ports[index].net_b >= 0) continue;
            V value = block.inputs[index];
            test.input[index] = (value.one >> bit) & 1 ? 1 : (value.zero >> bit) & 1 ? 0 : -1;
        }
        test.load.assign(m.flops.size(), 0);
        test.load_known.assign(m.flops.size(), 0);
        for (size_t index = 0; index < m.flops.size(); ++index) {
            V value = block.state[index];
            test.load_known[index] = (uint8_t)(((value.one | value.zero) >> bit) & 1);
            test.load[index] = (uint8_t)((value.one >> bit) & 1);
        }
    }
}

// Detection masks of each target over one block of 64 patterns, each fault on its own, its effect followed level by level
void Engine::fault_sim(const Block& block, const std::vector<int>& targets, std::vector<uint64_t>& detect,
                       std::vector<uint64_t>& possible) {
    int max_level = 0;
    for (const Node& node : m.nodes) max_level = std::max(max_level, node.level);
    Simulator good_sim(m);
    std::vector<V> good(m.nets, v_x()), good_next;
    load_sources(m, good, block.inputs, block.clock_b, block.state, nullptr, good_sim);
    good_sim.eval_all(good);
    good_sim.capture(good, good_next);

    detect.assign(targets.size(), 0);
    possible.assign(targets.size(), 0);
    struct Scratch {
        std::vector<V> net;
        std::vector<std::vector<int>> bucket;
        std::vector<char> queued, flop_seen, port_seen;
        std::vector<int> touched, flops, ports;
        Simulator sim;
    };
    std::vector<Scratch> scratch;
    for (int thread = 0; thread < threads; ++thread)
        scratch.push_back({good, std::vector<std::vector<int>>(max_level + 1), std::vector<char>(m.nodes.size(), 0),
                           std::vector<char>(m.flops.size(), 0), std::vector<char>(m.ports.size(), 0), {}, {}, {}, Simulator(m)});
    parallel(threads, (int)targets.size(), [&](int index, int thread) {
        Scratch& s = scratch[thread];
        const Fault& fault = faults[targets[index]];
        const Cell& cell = m.cells[fault.cell];
        s.sim.inject({{fault.cell, fault.pin, ALL, fault.bit}});
        auto schedule_readers = [&](int net) {
            for (const Reader& reader : m.readers[net]) {
                if (reader.kind == 0) {
                    if (!s.queued[reader.index]) {
                        s.queued[reader.index] = 1;
                        s.bucket[m.nodes[reader.index].level].push_back(reader.index);
                    }
                } else if (reader.kind == 1) {
                    if (!s.flop_seen[reader.index]) {
                        s.flop_seen[reader.index] = 1;
                        s.flops.push_back(reader.index);
                    }
                } else if (reader.kind == 2) {
                    if (!s.port_seen[reader.index]) {
                        s.port_seen[reader.index] = 1;
                        s.ports.push_back(reader.index);
                    }
                }
            }
        };
        if (cell.kind == FLOP) {
            int flop = cell.flop;
            if (!s.flop_seen[flop]) {
                s.flop_seen[flop] = 1;
                s.flops.push_back(flop);
            }
            if (fault.pin == (int)cell.in.size()) {
                int q = m.flops[flop].read[R_Q];
                V value = v_force(good[q], ALL, fault.bit);
                if (!v_equal(value, good[q])) {
                    s.net[q] = value;
                    s.touched.push_back(q);
                    schedule_readers(q);
                }
            }
        } else {
            for (int node : m.cell_nodes[fault.cell])
                if (!s.queued[node]) {
                    s.queued[node] = 1;
                    s.bucket[m.nodes[node].level].push_back(node);
                }
        }
        for (int level = 0; level <= max_level; ++level) {
            std::vector<int>& list = s.bucket[level];
            for (size_t position = 0; position < list.size(); ++position) {
                int node_index = list[position];
                s.queued[node_index] = 0;
                const Node& node = m.nodes[node_index];
                V value = s.sim.eval_node(node, s.net);
                if (v_equal(value, s.net[node.out])) continue;
                s.net[node.out] = value;
                s.touched.push_back(node.out);
                schedule_readers(node.out);
            }
            list.clear();
        }
        uint64_t found = 0, maybe = 0;
        for (int flop : s.flops) {
            s.flop_seen[flop] = 0;
            if (!m.flops[flop].scan) continue;
            V value = s.sim.eval_flop(m.flops[flop], s.net);
            found |= v_differ(good_next[flop], value);
            maybe |= v_known(good_next[flop]) & ~v_known(value);
        }
        for (int port : s.ports) {
            s.port_seen[port] = 0;
            int net = m.ports[port].net;
            found |= v_differ(good[net], s.net[net]) & block.strobe;
            maybe |= v_known(good[net]) & ~v_known(s.net[net]) & block.strobe;
        }
        for (int net : s.touched) s.net[net] = good[net];
        s.touched.clear();
        s.flops.clear();
        s.ports.clear();
        s.sim.clear();
        detect[index] = found & block.valid;
        possible[index] = maybe & block.valid;
    });
}

// Credit the first detecting pattern of each target, keep those patterns, and drop what they detect
int Engine::commit(const std::vector<Test>& made, std::vector<int>& targets, const std::vector<uint64_t>& detect,
                   const std::vector<uint64_t>& possible, const char* maybe_cause) {
    uint64_t used = 0;
    int newly = 0;
    std::vector<int> left;
    for (size_t index = 0; index < targets.size(); ++index) {
        if (detect[index]) {
            used |= detect[index] & (~detect[index] + 1);
            ++newly;
        } else {
            left.push_back(targets[index]);
            if (possible[index] && faults[targets[index]].cause.empty()) faults[targets[index]].cause = maybe_cause;
        }
    }
    std::vector<int> number(64, -1);
    for (int bit = 0; bit < 64 && bit < (int)made.size(); ++bit)
        if ((used >> bit) & 1) {
            number[bit] = (int)tests.size();
            tests.push_back(made[bit]);
        }
    for (size_t index = 0; index < targets.size(); ++index)
        if (detect[index]) {
            Fault& fault = faults[targets[index]];
            fault.cls = C_DT;
            fault.cause.clear();
            fault.pattern = number[__builtin_ctzll(detect[index])];
        }
    targets.swap(left);
    return newly;
}

// A block from up to 64 patterns
Block Engine::block_of(const std::vector<Test>& made) {
    Block block;
    block.inputs.assign(m.ports.size(), V{0, 0});
    block.state.assign(m.flops.size(), V{0, 0});
    block.clock_b = V{0, 0};
    block.strobe = 0;
    block.valid = 0;
    for (int bit = 0; bit < (int)made.size(); ++bit) {
        const Test& test = made[bit];
        uint64_t mask = 1ull << bit;
        block.valid |= mask;
        bool capture = test.kind == "capture";
        if (capture) block.strobe |= mask;
        (capture ? block.clock_b.one : block.clock_b.zero) |= mask;
        for (size_t index = 0; index < m.ports.size(); ++index) {
            if (!m.ports[index].input || m.ports[index].net_b >= 0) continue;
            if (test.input[index] == 1) block.inputs[index].one |= mask;
            else if (test.input[index] == 0) block.inputs[index].zero |= mask;
        }
        for (size_t index = 0; index < m.flops.size(); ++index) {
            if (!test.load_known[index]) continue;
            (test.load[index] ? block.state[index].one : block.state[index].zero) |= mask;
        }
    }
    return block;
}

void Engine::random_patterns(int max_blocks, int patience) {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> targets;
    for (int rep : reps)
        if (faults[rep].cls == C_NONE && (unit.empty() || m.cells[faults[rep].cell].unit == unit)) targets.push_back(rep);
    std::cout << "Random patterns: " << targets.size() << " collapsed faults to target" << std::endl;
    int quiet = 0;
    for (int block_index = 0; block_index < max_blocks && !targets.empty(); ++block_index) {
        std::vector<Test> made;
        make_block(*this, m, random, tests.empty() && block_index == 0 ? 0 : 1, made);
        std::vector<uint64_t> detect, possible;
        fault_sim(block_of(made), targets, detect, possible);
        uint64_t before = tests.size();
        int newly = commit(made, targets, detect, possible, "possibly detected by a pattern");
        std::cout << "Block " << block_index << ": " << newly << " detected, " << tests.size() - before
                  << " patterns kept, " << tests.size() << " in all, " << targets.size() << " left ("
                  << seconds_since(start) << " s)" << std::endl;
        quiet = newly < patience ? quiet + 1 : 0;
        if (quiet >= 4) break;
    }
}

// Expected outputs and unload of one pattern, by the good machine
void Engine::expected(const Test& test, std::vector<int>& outputs, std::vector<int>& unload) {
    Simulator sim(m);
    std::vector<V> inputs(m.ports.size(), v_x()), state(m.flops.size(), v_x()), net(m.nets, v_x()), next;
    for (size_t index = 0; index < m.ports.size(); ++index)
        if (test.input[index] >= 0) inputs[index] = v_const(test.input[index]);
    for (size_t index = 0; index < m.flops.size(); ++index)
        if (test.load_known[index]) state[index] = v_const(test.load[index]);
    bool capture = test.kind == "capture";
    load_sources(m, net, inputs, v_const(capture), state, nullptr, sim);
    sim.eval_all(net);
    sim.capture(net, next);
    outputs.assign(m.ports.size(), -1);
    for (size_t index = 0; index < m.ports.size(); ++index) {
        if (m.ports[index].input || !capture) continue;
        V value = net[m.ports[index].net];
        outputs[index] = value.one & 1 ? 1 : value.zero & 1 ? 0 : -1;
    }
    unload.assign(m.flops.size(), -1);
    for (size_t index = 0; index < m.flops.size(); ++index) {
        V value = next[index];
        unload[index] = value.one & 1 ? 1 : value.zero & 1 ? 0 : -1;
    }
}

// Drop patterns by fault simulation in reverse order: a pattern stays only if it detects a fault that no later one does
void Engine::compact() {
    auto start = std::chrono::steady_clock::now();
    std::vector<int> targets;
    for (int rep : reps)
        if (faults[rep].cls == C_DT) targets.push_back(rep);
    std::vector<char> keep(tests.size(), 0);
    std::vector<int> credit(faults.size(), -1);
    for (long last = (long)tests.size(); last > 0 && !targets.empty(); last -= 64) {
        long first = std::max(0l, last - 64);
        std::vector<Test> made;
        for (long index = last - 1; index >= first; --index) made.push_back(tests[index]);
        std::vector<uint64_t> detect, possible;
        fault_sim(block_of(made), targets, detect, possible);
        std::vector<int> left;
        for (size_t index = 0; index < targets.size(); ++index) {
            if (!detect[index]) {
                left.push_back(targets[index]);
                continue;
            }
            long pattern = last - 1 - __builtin_ctzll(detect[index]);
            keep[pattern] = 1;
            credit[targets[index]] = (int)pattern;
        }
        targets.swap(left);
    }
    if (!targets.empty()) throw std::runtime_error(std::to_string(targets.size()) + " detected faults lost in compaction");
    for (size_t index = 0; index < tests.size(); ++index)
        if (tests[index].kind == "reset") keep[index] = 1;
    std::vector<int> number(tests.size(), -1);
    std::vector<Test> kept;
    for (size_t index = 0; index < tests.size(); ++index)
        if (keep[index]) {
            number[index] = (int)kept.size();
            kept.push_back(tests[index]);
        }
    for (int rep : reps)
        if (faults[rep].cls == C_DT) faults[rep].pattern = number[credit[rep]];
    std::cout << "Compaction: " << kept.size() << " of " << tests.size() << " patterns kept (" << seconds_since(start)
              << " s)" << std::endl;
    tests.swap(kept);
}
