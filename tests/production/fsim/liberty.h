// ============================================================================
// liberty.h      Cell functions read from Liberty
// ============================================================================

#pragma once

#include <map>
#include <string>
#include <vector>

enum class Direction { Input, Output, Internal, Inout };

struct LibertyPin {
    std::string name;
    Direction   direction = Direction::Input;
    std::string function;
    std::string three_state;
};

// Flip-flop or latch state, named by the pair of the ff/latch group
struct LibertyState {
    bool        latch = false;
    std::string state_name;
    std::string inverse_name;
    std::string clocked_on;
    std::string next_state;
    std::string enable;
    std::string data_in;
    std::string clear;
    std::string preset;
};

struct LibertyCell {
    std::string              name;
    std::string              library;
    std::vector<LibertyPin>  pins;
    std::vector<LibertyState> states;
    bool                     pad = false;
    bool                     has_statetable = false;
    std::string              statetable_inputs;
    std::string              statetable_table;

    const LibertyPin* pin(const std::string& pin_name) const;
    bool has_logic() const;
};

class Liberty {
public:
    void read(const std::string& path);
    const LibertyCell* cell(const std::string& name) const;
    size_t size() const { return cells_.size(); }

private:
    std::map<std::string, LibertyCell> cells_;
};
