// ============================================================================
// runner.h      Applies a tester program to an engine
// ============================================================================

#pragma once

#include "engine.h"
#include "program.h"

#include <string>
#include <vector>

// The supervisor releases por_n this long after the program starts
constexpr double POWER_ON_DELAY_NS = 200.0;

struct StrobeContext {
    int  cycle_index;     // index into the program's cycle list
    long tester_cycle;    // with repeats counted
    int  segment;
};

// Maps program signals to design ports; fails on any difference
struct PortMap {
    std::vector<int> input_nets;
    std::vector<int> output_nets;

    PortMap(const Design& design, const TesterProgram& program) {
        for (const auto& name : program.inputs) {
            int index = design.find_input(name);
            if (index < 0) fail(program.path + ": " + name + " is not an input of the netlist");
            input_nets.push_back(design.input_nets[index]);
        }
        for (const auto& name : program.outputs) {
            int index = design.find_output(name);
            if (index < 0) fail(program.path + ": " + name + " is not an output of the netlist");
            output_nets.push_back(design.output_nets[index]);
        }
        for (const auto& name : design.input_names) {
            if (std::find(program.inputs.begin(), program.inputs.end(), name) == program.inputs.end()) {
                fail(program.path + ": netlist input " + name + " is not in the signals");
            }
        }
        for (const auto& name : design.output_names) {
            if (std::find(program.outputs.begin(), program.outputs.end(), name) == program.outputs.end()) {
                fail(program.path + ": netlist output " + name + " is not in the signals");
            }
        }
    }
};

struct RunOptions {
    int last_segment = -1;    // stop after this segment, -1 for all
};

// Position in the program between tester cycles
struct Cursor {
    size_t cycle = 0;          // next entry of the cycle list
    int    repeat = 0;         // repeats of that entry already run
    long   tester_cycle = 0;
    double cycle_start = 0.0;
    bool   powered = false;
    int    segment = -1;
};

template <int L>
void start_program(Engine<L>& engine, const Design& design) {
    engine.reset();
    engine.set_net_level(design.power_on_net, 0);
}

// Runs from the cursor to entry `end` of the cycle list. Strobe(context)
// is called at each strobe, Settled() after each time point and Continue()
// before each cycle; false from Continue() stops the run there.
template <int L, typename Strobe, typename Settled, typename Continue>
bool run_cycles(Engine<L>& engine, const Design& design, const TesterProgram& program, const PortMap& ports,
                const RunOptions& options, Cursor& cursor, size_t end, Strobe&& strobe, Settled&& settled,
                Continue&& keep_going) {
    end = std::min(end, program.cycles.size());
    while (cursor.cycle < end) {
        const Cycle& cycle = program.cycles[cursor.cycle];
        if (options.last_segment >= 0 && cycle.segment > options.last_segment) {
            cursor.cycle = program.cycles.size();
            return true;
        }
        if (cycle.segment != cursor.segment) {
            cursor.segment = cycle.segment;
            engine.set_macro_mode(program.segments[cursor.segment].standin);
        }
        const TimingSet& timing = program.timings[cycle.timing];
        const char* drives = program.drives(cycle);
        if (!keep_going()) return false;
        try {
            double power_on_at = cursor.powered ? -1.0 : std::max(0.0, POWER_ON_DELAY_NS - cursor.cycle_start);
            for (const TimePoint& point : timing.points) {
                if (power_on_at >= 0 && power_on_at < point.time - 1e-9) {
                    engine.set_net_level(design.power_on_net, 1);
                    engine.set_time(cursor.cycle_start + power_on_at, timing.period);
                    engine.propagate();
                    settled();
                    cursor.powered = true;
                    power_on_at = -1.0;
                }
                if (power_on_at >= 0 && power_on_at <= point.time + 1e-9) {
                    engine.set_net_level(design.power_on_net, 1);
                    cursor.powered = true;
                    power_on_at = -1.0;
                }
                for (const InputAction& action : point.actions) {
                    int level = action.kind == InputAction::Low ? 0
                                : action.kind == InputAction::PulseHigh ? (drives[action.input] == '1')
                                                                       : drives[action.input] - '0';
                    engine.set_net_level(ports.input_nets[action.input], level);
                }
                engine.set_time(cursor.cycle_start + point.time, timing.period);
                engine.propagate();
                settled();
                if (point.strobe) {
                    strobe(StrobeContext{static_cast<int>(cursor.cycle), cursor.tester_cycle, cycle.segment});
                }
            }
            if (power_on_at >= 0 && power_on_at < timing.period) {
                engine.set_net_level(design.power_on_net, 1);
                engine.set_time(cursor.cycle_start + power_on_at, timing.period);
                engine.propagate();
                settled();
                cursor.powered = true;
            }
        } catch (const Failure& failure) {
            fail(program.path + ":" + std::to_string(cycle.line + 1) + ": " + failure.what());
        }
        cursor.cycle_start += timing.period;
        ++cursor.tester_cycle;
        if (++cursor.repeat >= cycle.repeat) {
            cursor.repeat = 0;
            ++cursor.cycle;
        }
    }
    return true;
}

template <int L, typename Strobe, typename Continue>
void run_program(Engine<L>& engine, const Design& design, const TesterProgram& program, const PortMap& ports,
                 const RunOptions& options, Strobe&& strobe, Continue&& keep_going) {
    start_program(engine, design);
    Cursor cursor;
    run_cycles(engine, design, program, ports, options, cursor, program.cycles.size(), strobe, [] {}, keep_going);
}
