// Stuck-at fault list, classes and fault simulation
#pragma once

#include <cstdint>
#include <random>
#include <string>
#include <vector>

#include "model.hpp"

// Fault classes, in the order of the coverage report
enum Class {
    C_NONE,      // not yet classified
    C_DT,        // detected by the stuck-at patterns
    C_DT_CHAIN,  // detected by the chain test
    C_PT,        // possibly detected: good value known, faulty value unknown
    C_AU,        // ATPG untestable, with a cause
    C_TI,        // tied to the stuck value
    C_UU,        // unused: no path to any scan flop, output or SRAM input
    C_RE,        // redundant, proven by SAT
    C_ND,        // not detected: the generator gave up
    C_COUNT
};

const char* class_code(int cls);

struct Fault {
    int cell;
    int pin;  // input pin index, or the cell's input count for the output
    int bit;
    int rep;  // representative of its equivalence class
    int cls = C_NONE;
    std::string cause;
    int pattern = -1;  // first detecting pattern
};

struct Test {
    std::string kind;               // capture or reset
    std::vector<int> input;         // per port, -1 for the scan clock
    std::vector<uint8_t> load;      // per flop
    std::vector<uint8_t> load_known;
};

void load_sources(const Model& m, std::vector<V>& net, const std::vector<V>& port_value, V clock_b,
                  const std::vector<V>& state, const std::vector<V>* latch, const Simulator& sim);

// Good machine inputs of up to 64 patterns: port words, clock word and states
struct Block {
    std::vector<V> inputs;
    V clock_b;
    uint64_t strobe;  // patterns whose outputs are strobed
    uint64_t valid;   // patterns present
    std::vector<V> state;
};

struct Engine {
    Model& m;
    int threads;
    std::vector<Fault> faults;
    std::vector<int> reps;  // representatives
    std::vector<int> constant_input;  // per port: -1 free, else held value for the whole test
    std::vector<std::vector<int>> chains;  // flop indices from scan input to scan output
    std::vector<std::vector<uint8_t>> in_parity, out_parity;
    std::vector<int> scan_in, scan_out;    // port indices
    int chain_length = 0;
    std::vector<int> flush_in;             // per cycle, the flush bit
    std::vector<std::vector<int>> flush_out;  // per chain, per cycle: 0, 1 or -1
    std::vector<Test> tests;
    std::mt19937_64 random;
    uint64_t seed;
    std::string unit;  // target only this unit's faults, if set
    bool grading = false;  // grade given patterns: no new patterns

    Engine(Model& model, int thread_count, uint64_t seed) : m(model), threads(thread_count), random(seed), seed(seed) {}

    void constraints();
    void trace_chains();
    void build_faults();
    void structural_classes();
    void chain_test();
    void random_patterns(int max_blocks, int patience);
    void sat_topup(int conflict_limit, double budget_seconds);
    void fault_sim(const Block& block, const std::vector<int>& targets, std::vector<uint64_t>& detect,
                   std::vector<uint64_t>& possible);
    int commit(const std::vector<Test>& made, std::vector<int>& targets, const std::vector<uint64_t>& detect,
               const std::vector<uint64_t>& possible, const char* maybe_cause);
    Block block_of(const std::vector<Test>& made);
    int read_patterns(const std::string& path, std::vector<std::vector<int>>& po, std::vector<std::vector<int>>& unload);
    void grade();
    void compact();
    void expected(const Test& test, std::vector<int>& outputs, std::vector<int>& unload);
};
