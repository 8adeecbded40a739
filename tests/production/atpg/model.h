// ============================================================================
// model.h      Capture steps unrolled into one node graph
// ============================================================================

#pragma once

#include "design.h"
#include "faults.h"

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

// ----------------------------------------------------------------------------
// Chain description
// ----------------------------------------------------------------------------

struct ChainCell {
    int         chain;
    int         position;
    bool        lockup;
    bool        falling;
    int         element;
    std::string instance;
};

struct Chains {
    std::vector<std::vector<ChainCell>> cells;       // by chain, in chain order
    std::vector<std::pair<int, int>>    flops;       // chain and position of every flop, in file order
    std::vector<int>                    element_flop;   // element to index into flops, -1 outside the chains

    void read(const std::string& path, const Design& design);
};

// ----------------------------------------------------------------------------
// Capture conditions
// ----------------------------------------------------------------------------

// Every design input is a clock, the scan enable, a held pin, a free input or
// a scan input, each with its level during the shift
struct Conditions {
    std::vector<std::string>                 clocks;
    std::string                              scan_enable;
    std::vector<std::pair<std::string, int>> held;
    std::vector<std::pair<std::string, int>> free;    // with the shift level
    std::vector<std::string>                 scan_inputs;
    std::vector<std::string>                 unstrobed;
    std::vector<std::pair<std::string, int>> loads;   // chain cells every pattern loads with this level

    void read(const std::string& path);
};

// The settled points of one capture, in program order
enum Step : int { SHIFT = 0, DRIVE = 1, FALL = 2, RISE = 3, RELOAD = 4, STEPS = 5 };
extern const char* const STEP_NAMES[STEPS];

// ----------------------------------------------------------------------------
// Held state from the fault simulator's capture frames
// ----------------------------------------------------------------------------

struct Frames {
    int                       nets = 0;
    std::vector<int>          patterns;   // pattern number of each capture edge
    std::vector<uint8_t>      rows;       // before and after each edge, a byte a net

    void read(const std::string& prefix, const Design& design);
    const uint8_t* before(int edge) const { return rows.data() + static_cast<size_t>(2 * edge) * nets; }
    const uint8_t* after(int edge) const { return rows.data() + static_cast<size_t>(2 * edge + 1) * nets; }
};

// Level of each element outside the chains, 2 where the frames disagree
std::vector<int8_t> held_levels(const Frames& frames, const Design& design, const Chains& chains);

// ----------------------------------------------------------------------------
// Nodes
// ----------------------------------------------------------------------------

enum class NodeKind : uint8_t { Constant, Unknown, Free, Gate, Function, Flop, Latch, State };

// Gate and Function nodes take their inputs in the cell's pin order. Flop
// inputs: clock before, clock now, data before, state before, clear. Latch
// inputs: enable, data, state before, clear. A State node copies (or inverts)
// an element's state onto a net.
struct Node {
    NodeKind kind;
    int8_t   forced = -1;     // level a clear or preset forces
    uint8_t  inverted = 0;    // State nodes
    uint8_t  level = 2;       // good level with every free variable unknown
    int      function = -1;
    int      first = 0;
    int      count = 0;
    int      origin = -1;     // gate or element
    int      net = -1;        // net the node drives, -1 for element functions and states
    int      step = 0;
};

struct FreeVariable {
    int flop = -1;     // index into Chains::flops for a loaded bit
    int input = -1;    // index into Conditions::free for an input
    int cycle = 0;     // capture cycle of an input, 1 or 2
};

struct Observation {
    int node;
    int flop;      // index into Chains::flops, -1 for an output
    int output;    // design output index, -1 for a cell
};

// Nodes a fault acts on, and how
struct FaultSite {
    std::vector<int>                 forced;    // nodes driving the faulted net
    std::vector<std::pair<int, int>> inputs;    // node and input position
    int                              stuck = 0;
};

struct ModelOptions {
    bool skip_fall = false;    // planted wrong frame for the frame check
    bool complete = false;     // every net at the fall and the rise, for the frame check
};

class Model {
public:
    Model(const Design& design, const Chains& chains, const Conditions& conditions,
          const std::vector<int8_t>& held, const ModelOptions& options = {});

    const Design&            design;
    const Chains&            chains;
    const Conditions&        conditions;
    std::vector<Node>        nodes;
    std::vector<int>         node_inputs;
    std::vector<FreeVariable> free;
    std::vector<int>         free_node;         // node of each free variable
    std::vector<int>         load_variable;     // by flop index
    std::vector<int8_t>      pinned;            // by free variable, the level every pattern loads, 2 where free
    std::vector<std::vector<int>> input_variable;   // [cycle - 1][free input]
    std::vector<Observation> observations;
    std::vector<int>         observation_of;    // by node, index into observations or -1
    long                     cuts = 0;
    long                     never_known = 0;   // observation points dropped
    std::vector<std::string> cut_names;

    std::vector<int> fanout_start, fanout;

    int node_count() const { return static_cast<int>(nodes.size()); }
    const int* inputs_of(int node) const { return node_inputs.data() + nodes[node].first; }
    int net_node(int net, int step) const { return net_memo_[step][net]; }
    int state_node(int element, int step) const { return state_memo_[step][element]; }

    FaultSite site(const Fault& fault) const;

    // Description of the first pinned bit that the levels break, empty where none
    std::string pinned_broken(const std::vector<int8_t>& level) const;

private:
    int  add(Node node, const std::vector<int>& inputs);
    int  net_at(int net, int step);
    int  state_at(int element, int step);
    int  function_at(int element, int function, int step);
    int  constant(int level);
    int  unknown();
    void finish();

    int  both(int a, int b);
    int  either(int a, int b);
    int  inverse(int a);
    int  same(int a, int b);
    int  choose(int select, int low, int high);
    int  macro_pin(int macro, int port, int net, int bist_net, int step);
    int  macro_output(int net, int step);
    int  read_through(int macro, int port, int step);
    int  select_steady(int net, int step);
    int  before_last_shift(int node);
    int  output_kept(int macro, int port, int step);

    struct Key {
        std::vector<int> words;
        bool operator==(const Key& other) const { return words == other.words; }
    };
    struct KeyHash {
        size_t operator()(const Key& key) const {
            size_t hash = 1469598103934665603ull;
            for (int word : key.words) hash = (hash ^ static_cast<size_t>(word)) * 1099511628211ull;
            return hash;
        }
    };

    const std::vector<int8_t>&  held_;
    ModelOptions                options_;
    std::vector<int>            driver_gate_;
    std::vector<int>            driver_element_;
    std::vector<int8_t>         driver_inverted_;
    std::vector<std::array<int, 3>> macro_bit_;       // by net, macro, port and bit of a macro output
    std::map<std::array<int, 3>, int> macro_memo_;      // macro, port and step to a condition node
    std::map<int, int>          shifted_;             // node at the shift to the node before the last shift edge
    std::vector<int>            next_flop_;           // by flop, the next flop along its chain, -1 for the last
    int                         scan_enable_net_ = -1;
    std::vector<int>            input_port_;          // by net, design input index or -1
    std::vector<std::vector<int>> input_source_;      // [step][design input], a node
    std::vector<std::vector<int>> net_memo_;          // [step][net]
    std::vector<std::vector<int>> state_memo_;        // [step][element]
    std::vector<std::vector<char>> busy_;             // [step][net]
    std::unordered_map<Key, int, KeyHash> unique_;
    std::vector<std::vector<int>> gate_nodes_;        // by gate
    std::vector<std::vector<int>> element_function_nodes_;   // by element
    std::vector<std::vector<int>> net_nodes_;         // by net
    int constants_[3] = {-1, -1, -1};
};
