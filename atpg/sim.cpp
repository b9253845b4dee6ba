// Three-valued simulation of both clock frames, with stuck-at faults
#include "model.hpp"

void Simulator::inject(const std::vector<Injection>& list) {
    clear();
    for (const Injection& injection : list) {
        by_cell[injection.cell].push_back(injection);
        touched.push_back(injection.cell);
    }
}

void Simulator::clear() {
    for (int cell : touched) by_cell[cell].clear();
    touched.clear();
}

V Simulator::eval_node(const Node& node, const std::vector<V>& net) const {
    const std::vector<Injection>& faults = by_cell[node.cell];
    V in[8];
    if (faults.empty()) {
        for (int input = 0; input < node.count; ++input) in[input] = net[m.node_in[node.first + input]];
        return compute(node, in);
    }
    for (int input = 0; input < node.count; ++input) {
        in[input] = net[m.node_in[node.first + input]];
        int pin = m.node_pin[node.first + input];
        for (const Injection& fault : faults)
            if (fault.pin == pin) in[input] = v_force(in[input], fault.mask, fault.bit);
    }
    return compute(node, in);
}

V Simulator::compute(const Node& node, const V* in) const {
    const std::vector<Injection>& faults = by_cell[node.cell];
    V out;
    switch (node.op) {
    case N_COMB: {
        V stack[16];
        int top = 0;
        for (const int* token_at = node.rpn; token_at != node.rpn + node.rpn_count; ++token_at) {
            int token = *token_at;
            switch (token) {
            case T_NOT: stack[top - 1] = v_not(stack[top - 1]); break;
            case T_AND: --top; stack[top - 1] = v_and(stack[top - 1], stack[top]); break;
            case T_OR: --top; stack[top - 1] = v_or(stack[top - 1], stack[top]); break;
            case T_XOR: --top; stack[top - 1] = v_xor(stack[top - 1], stack[top]); break;
            case T_ZERO: stack[top++] = v_const(0); break;
            case T_ONE: stack[top++] = v_const(1); break;
            default: stack[top++] = in[token]; break;
            }
        }
        out = stack[0];
        break;
    }
    case N_LATCH:
        // Transparent while the clock is low, else holds
        out = v_mux(in[2], v_or(in[0], in[1]), in[3]);
        return out;
    case N_GATE:
        out = v_and(in[0], in[1]);
        break;
    case N_PAD:
        return in[0];
    }
    for (const Injection& fault : faults)
        if (fault.pin == node.output_pin) out = v_force(out, fault.mask, fault.bit);
    return out;
}

// The flop's state after the cycle: reset, else the scan mux's value on a rising edge, else held
V Simulator::eval_flop(const Flop& flop, const std::vector<V>& net) const {
    const std::vector<Injection>& faults = by_cell[flop.cell];
    const Cell& cell = m.cells[flop.cell];
    const CellType& type = m.types[cell.type];
    V read[R_COUNT];
    for (int slot = 0; slot < R_COUNT; ++slot) read[slot] = net[flop.read[slot]];
    for (const Injection& fault : faults) {
        if (fault.pin == (int)cell.in.size()) continue;
        const std::string& pin = type.pins[fault.pin];
        auto force = [&](int slot) { read[slot] = v_force(read[slot], fault.mask, fault.bit); };
        if (pin == "D") force(R_D);
        else if (pin == "SCD") force(R_SCD);
        else if (pin == "SCE") force(R_SCE);
        else if (pin == "CLK") { force(R_CLKA); force(R_CLKB); }
        else if (pin == "RESET_B") { force(R_RBA); force(R_RBB); }
    }
    V edge{read[R_CLKA].zero & read[R_CLKB].one, read[R_CLKA].one | read[R_CLKB].zero};
    V data = v_mux(read[R_SCE], read[R_D], read[R_SCD]);
    V held = v_mux(edge, read[R_Q], data);
    return v_and(v_and(read[R_RBA], read[R_RBB]), held);
}

// Evaluate every node in level order (or those marked active); sources must be set
void Simulator::eval_all(std::vector<V>& net, const std::vector<char>* active) const {
    for (int index : m.order) {
        if (active && !(*active)[index]) continue;
        const Node& node = m.nodes[index];
        net[node.out] = eval_node(node, net);
    }
}

void Simulator::capture(const std::vector<V>& net, std::vector<V>& next) const {
    next.resize(m.flops.size());
    for (size_t index = 0; index < m.flops.size(); ++index) next[index] = eval_flop(m.flops[index], net);
}
