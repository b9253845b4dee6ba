// Scan test model of the chip netlist
#pragma once

#include <cstdint>
#include <string>
#include <unordered_map>
#include <vector>

// Three-valued word: a bit set in one is 1, in zero is 0, in neither is unknown
struct V {
    uint64_t one = 0;
    uint64_t zero = 0;
};

constexpr uint64_t ALL = ~0ull;
inline V v_const(int bit) { return bit ? V{ALL, 0} : V{0, ALL}; }
inline V v_x() { return V{0, 0}; }
inline V v_not(V a) { return V{a.zero, a.one}; }
inline V v_and(V a, V b) { return V{a.one & b.one, a.zero | b.zero}; }
inline V v_or(V a, V b) { return V{a.one | b.one, a.zero & b.zero}; }
inline V v_xor(V a, V b) {
    return V{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
}
// select ? b : a, known where both data inputs agree
inline V v_mux(V select, V a, V b) {
    return V{(select.zero & a.one) | (select.one & b.one) | (a.one & b.one),
             (select.zero & a.zero) | (select.one & b.zero) | (a.zero & b.zero)};
}
inline V v_force(V value, uint64_t mask, int bit) {
    V forced = v_const(bit);
    return V{(value.one & ~mask) | (forced.one & mask), (value.zero & ~mask) | (forced.zero & mask)};
}
inline uint64_t v_differ(V good, V bad) { return (good.one & bad.zero) | (good.zero & bad.one); }
inline uint64_t v_known(V a) { return a.one | a.zero; }
inline bool v_equal(V a, V b) { return a.one == b.one && a.zero == b.zero; }

enum Kind { COMB, TIE, FLOP, ICG, PADIN, PADOUT, SRAM };
enum NodeOp { N_COMB, N_LATCH, N_GATE, N_PAD };
enum FlopRead { R_D, R_SCD, R_SCE, R_CLKA, R_CLKB, R_RBA, R_RBB, R_Q, R_COUNT };

// RPN tokens: k >= 0 pushes input k
enum { T_NOT = -1, T_AND = -2, T_OR = -3, T_XOR = -4, T_ZERO = -5, T_ONE = -6 };

struct CellType {
    std::string name;
    Kind kind;
    std::vector<std::string> pins;  // inputs, then the output
    std::vector<int> rpn;
};

struct Cell {
    int type;
    Kind kind;
    std::string name;
    std::string unit;
    std::vector<int> in;  // nets of the input pins, -1 where open
    int out;              // net of the output pin, -1 where open
    int flop = -1;        // index into flops
    int port = -1;        // pads: index into ports
};

struct Node {
    int cell;
    NodeOp op;
    int frame;
    int out;
    int first;  // into node_in and node_pin
    int count;
    int level = 0;
    const int* rpn = nullptr;  // the cell's function, for combinational nodes
    int rpn_count = 0;
    int output_pin = 0;
};

struct Flop {
    int cell;
    int read[R_COUNT];  // nets, R_Q is the state net
    bool scan;
    int chain = -1;
    int position = 0;
};

struct Port {
    std::string name;
    bool input;
    int net;        // port net (frame A), or the observed core net for outputs
    int net_b = -1; // frame B port net for the scan clock
};

// A reader of a net: a node input, a flop read or an output port
struct Reader {
    int kind;   // 0 node, 1 flop, 2 output port, 3 SRAM input
    int index;
    int slot;
};

struct Model {
    std::string netlist_sha;
    std::vector<std::string> net_names;
    std::vector<CellType> types;
    std::vector<Cell> cells;
    std::vector<Node> nodes;
    std::vector<int> node_in;
    std::vector<int> node_pin;
    std::vector<Flop> flops;
    std::vector<Port> ports;
    std::vector<std::vector<int>> srams_in, srams_out;
    std::vector<std::string> sram_names, sram_units;
    std::vector<std::pair<std::string, int>> apart;
    std::vector<int> primed;             // net -> frame B net, or -1
    std::vector<int> latch_state;        // per clock gate cell: state source net
    std::vector<int> latch_b;            // per clock gate cell: frame B latch net
    std::vector<int> clock_gates;        // cells
    std::vector<std::vector<Reader>> readers;
    std::vector<int> order;              // nodes in level order
    std::vector<std::vector<int>> cell_nodes;
    std::vector<char> source;            // net driven by no node
    std::vector<char> sram_output;       // net driven by an SRAM
    int nets = 0;
    int x_net = -1;
    int zero_net = -1;
    std::unordered_map<std::string, int> port_index;

    void load(const std::string& path);
    void build();
    int port(const std::string& name) const;
};

// Values of one simulation: every net in frames A and B
struct Values {
    std::vector<V> net;
    std::vector<V> next;  // per flop, the state after the cycle
};

// Active stuck-at faults: per cell, pin and mask
struct Injection {
    int cell;
    int pin;  // input pin index, or the cell's input count for the output
    uint64_t mask;
    int bit;
};

struct Simulator {
    const Model& m;
    std::vector<std::vector<Injection>> by_cell;
    std::vector<int> touched;
    explicit Simulator(const Model& model) : m(model), by_cell(model.cells.size()) {}

    void inject(const std::vector<Injection>& list);
    void clear();
    V eval_node(const Node& node, const std::vector<V>& net) const;
    V compute(const Node& node, const V* in) const;
    V eval_flop(const Flop& flop, const std::vector<V>& net) const;
    void eval_all(std::vector<V>& net, const std::vector<char>* active = nullptr) const;
    void capture(const std::vector<V>& net, std::vector<V>& next) const;
};
