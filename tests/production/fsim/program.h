// ============================================================================
// program.h      Tester program in the pvec format
// ============================================================================

#pragma once

#include <cstdint>
#include <string>
#include <vector>

struct InputAction {
    enum Kind { Drive, PulseHigh, Low } kind;
    int input;
};

struct TimePoint {
    double                   time;
    std::vector<InputAction> actions;
    bool                     strobe = false;
};

struct TimingSet {
    std::string            name;
    double                 period = 0;
    std::vector<TimePoint> points;   // in time order
};

struct Cycle {
    int      timing;
    int      line;
    uint32_t drives;     // offset into the drive text
    uint32_t expects;    // offset into the expect text
    int      repeat;     // 1 for V lines
    int      segment;
    int      pattern;    // -1 before the first pattern marker
};

struct Segment {
    std::string name;
    bool        standin = false;
    int         first_cycle = 0;
    int         end_cycle = 0;
};

struct TesterProgram {
    std::string              path;
    std::vector<std::string> inputs;
    std::vector<std::string> outputs;
    std::vector<TimingSet>   timings;
    std::vector<Segment>     segments;
    std::vector<Cycle>       cycles;
    std::string              drive_text;
    std::string              expect_text;
    std::vector<std::string> lines;

    void read(const std::string& file);
    long tester_cycles() const;
    const char* drives(const Cycle& cycle) const { return drive_text.data() + cycle.drives; }
    const char* expects(const Cycle& cycle) const { return expect_text.data() + cycle.expects; }
    char* expects(const Cycle& cycle) { return expect_text.data() + cycle.expects; }
    void write(const std::string& file, const std::string& header) const;
};
