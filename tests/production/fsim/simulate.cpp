// ============================================================================
// simulate.cpp      Good-machine and fault simulation runs
// ============================================================================

#include "simulate.h"

#include "runner.h"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <map>
#include <memory>
#include <cstdio>
#include <fstream>
#include <mutex>
#include <thread>

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

GoodRun run_good(const Design& design, TesterProgram& program, bool count_macro_fed, unsigned skipped_rules) {
    Stopwatch clock;
    GoodRun result;
    result.segments.resize(program.segments.size());
    PortMap ports(design, program);
    const std::string original = program.expect_text;
    size_t outputs = program.outputs.size();

    // Machine 0 is the good machine. For the count, machine 1 sees every
    // stand-in output X, as release 1.3's stand-in gave, and machine 2 sees 0.
    Engine<1> engine(design);
    engine.check_races(true);
    engine.skip_standin_rules(skipped_rules);
    if (count_macro_fed) {
        Word<1> unknown = Word<1>::none();
        Word<1> zero = Word<1>::none();
        unknown.set_bit(1, true);
        zero.set_bit(2, true);
        engine.override_standin(unknown, zero);
    }
    RunOptions options;
    auto strobe = [&](const StrobeContext& context) {
        const Cycle& cycle = program.cycles[context.cycle_index];
        char* expects = program.expects(cycle);
        SegmentCount& count = result.segments[context.segment];
        for (size_t k = 0; k < outputs; ++k) {
            const Value<1>& value = engine.value(ports.output_nets[k]);
            int level = value.level(0);
            char expected = original[cycle.expects + k];
            if (expected == 'S') {
                ++count.strobed;
                expects[k] = level == 0 ? 'L' : level == 1 ? 'H' : 'X';
                if (level == 2) ++count.masked;
                else ++count.compared;
                if (count_macro_fed && level == 2 && value.level(2) != 2) ++count.macro_fed;
                if (count_macro_fed && level != 2 && value.level(1) == 2) ++count.read_back;
            } else if (expected == 'L' || expected == 'H') {
                ++count.compared;
                if (level != (expected == 'H')) {
                    result.mismatches.push_back(program.path + ":" + std::to_string(cycle.line + 1) + ": " +
                                                program.outputs[k] + " expected " + expected + ", good machine gives " +
                                                (level == 2 ? "X" : std::to_string(level)));
                }
            }
        }
    };
    run_program(engine, design, program, ports, options, strobe, [] { return true; });
    result.races = engine.races();
    result.race_names = engine.race_names();
    result.oscillations = engine.oscillations();
    if (result.oscillations) {
        fail("the good machine did not settle: " + std::to_string(result.oscillations) + " state bits oscillated");
    }
    result.tester_cycles = program.tester_cycles();
    result.seconds = clock.seconds();
    return result;
}

// ----------------------------------------------------------------------------
// Macro edges next to BIST_EN changes
// ----------------------------------------------------------------------------

std::vector<BistEnableEdge> find_bist_enable_edges(const Design& design, const TesterProgram& program) {
    struct Stamped {
        MacroEvent event;
        int        segment;
        long       tester_cycle;
        double     time;
        double     period;
    };
    PortMap ports(design, program);
    Engine<1> engine(design);
    std::vector<MacroEvent> events;
    engine.watch_macros(&events);
    std::vector<Stamped> stamped;
    Cursor cursor;
    auto settled = [&] {
        for (const auto& event : events) {
            double period = program.timings[program.cycles[cursor.cycle].timing].period;
            stamped.push_back({event, cursor.segment, cursor.tester_cycle, engine.now(), period});
        }
        events.clear();
    };
    start_program(engine, design);
    RunOptions options;
    run_cycles(engine, design, program, ports, options, cursor, program.cycles.size(), [](const StrobeContext&) {},
               settled, [] { return true; });

    // An edge at t is next to a change at c where t - P <= c < t + P: a change
    // at an edge's own time point comes from that edge, so follows it
    std::vector<BistEnableEdge> found;
    std::map<std::pair<int, int>, std::vector<double>> changes;
    for (const auto& item : stamped) {
        if (!item.event.edge) changes[{item.event.macro, item.event.port}].push_back(item.time);
    }
    for (const auto& item : stamped) {
        const MacroEvent& event = item.event;
        if (!event.edge || !event.enabled) continue;
        double nearest = 0.0;
        bool next_to = event.select == 2;
        if (next_to) nearest = item.time;
        const auto& times = changes[{event.macro, event.port}];
        auto first = std::lower_bound(times.begin(), times.end(), item.time - item.period - TIME_EPSILON);
        for (auto at = first; at != times.end() && *at < item.time + item.period - TIME_EPSILON; ++at) {
            if (!next_to || std::abs(*at - item.time) < std::abs(nearest - item.time)) nearest = *at;
            next_to = true;
        }
        if (next_to) {
            found.push_back({item.segment, item.tester_cycle, item.time, nearest, event.macro, event.port,
                             event.scan != 0});
        }
    }
    return found;
}

// ----------------------------------------------------------------------------
// Fault groups
// ----------------------------------------------------------------------------

namespace {

// Groups run in step from one chunk boundary to the next, and the faults
// still undetected at a boundary are packed into fewer or narrower groups
constexpr int WIDEST = 4;

struct Context {
    const Design&             design;
    const TesterProgram&      program;
    const PortMap&            ports;
    const std::vector<Fault>& faults;
    const FaultRunOptions&    options;
    std::vector<char>         counted_segment;
    int                       last_segment;
    std::vector<size_t>       boundaries;     // cycle-list entries that end each chunk
    std::vector<FaultResult>& results;
    std::vector<uint8_t>&     seen;           // per fault: 1 once the site was 0, 2 once it was 1
    FaultRunStatistics&       statistics;
    Stopwatch                 clock;
    std::mutex                report;
};

template <int L>
struct Group {
    using W = Word<L>;

    explicit Group(const Design& design) : engine(design) {}

    Engine<L>        engine;
    Cursor           cursor;
    std::vector<int> faults;   // machine i + 1 holds faults[i]
    W                live = W::none();
    long             cycles = 0;
};

template <int L>
void place_fault(Engine<L>& engine, int machine, const Fault& fault, const Design& design) {
    const PinSite& site = design.instances[fault.instance].pins[fault.pin];
    if (site.output) {
        engine.force_net(site.net, machine, fault.stuck);
        return;
    }
    for (size_t i = 0; i < site.gate_reads.size(); i += 2) {
        engine.inject_gate_pin(site.gate_reads[i], site.gate_reads[i + 1], machine, fault.stuck);
    }
    for (size_t i = 0; i < site.sequential_reads.size(); i += 2) {
        engine.inject_sequential_pin(site.sequential_reads[i], site.sequential_reads[i + 1], machine, fault.stuck);
    }
}

template <int L>
void load_faults(Group<L>& group, Context& context) {
    group.engine.clear_faults();
    group.live = Word<L>::none();
    for (size_t i = 0; i < group.faults.size(); ++i) {
        place_fault(group.engine, static_cast<int>(i) + 1, context.faults[group.faults[i]], context.design);
        group.live.set_bit(static_cast<int>(i) + 1, true);
    }
}

// One group from its cursor to the chunk boundary
template <int L>
void run_chunk(Group<L>& group, Context& context, size_t end) {
    using W = Word<L>;
    Engine<L>& engine = group.engine;
    const TesterProgram& program = context.program;
    size_t outputs = program.outputs.size();
    W masked_difference = W::none();
    long cycles = 0;

    auto strobe = [&](const StrobeContext& strobe_context) {
        const Cycle& cycle = program.cycles[strobe_context.cycle_index];
        const char* expects = program.expects(cycle);
        bool counted = context.counted_segment[strobe_context.segment];
        W detected = W::none();
        for (size_t k = 0; k < outputs; ++k) {
            const Value<L>& value = engine.value(context.ports.output_nets[k]);
            char expected = expects[k];
            if (expected == 'L' || expected == 'H') {
                if (value.level(0) != (expected == 'H')) {
                    fail(program.outputs[k] + " expected " + expected + ", the good machine gives " +
                         (value.level(0) == 2 ? "X" : std::to_string(value.level(0))));
                }
                if (counted) detected = detected | (expected == 'L' ? value.one : value.zero);
            } else {
                masked_difference = masked_difference | v_differs_from_good(value);
            }
        }
        detected = detected & group.live;
        if (!detected.any()) return;
        for (size_t i = 0; i < group.faults.size(); ++i) {
            if (!detected.bit(static_cast<int>(i) + 1)) continue;
            FaultResult& result = context.results[group.faults[i]];
            result.detected = true;
            result.segment = strobe_context.segment;
            result.pattern = cycle.pattern;
            result.cycle = strobe_context.tester_cycle;
        }
        group.live = and_not(group.live, detected);
    };
    auto settled = [&] {
        for (size_t i = 0; i < group.faults.size(); ++i) {
            int fault = group.faults[i];
            if (context.seen[fault] == 3) continue;
            const Fault& record = context.faults[fault];
            int level = engine.value(context.design.instances[record.instance].pins[record.pin].net).level(0);
            if (level < 2) context.seen[fault] |= static_cast<uint8_t>(1 << level);
        }
    };
    RunOptions options;
    options.last_segment = context.last_segment;
    run_cycles(engine, context.design, program, context.ports, options, group.cursor, end, strobe, settled, [&] {
        ++cycles;
        return group.live.any();
    });
    group.cycles += cycles;
    for (size_t i = 0; i < group.faults.size(); ++i) {
        if (masked_difference.bit(static_cast<int>(i) + 1)) context.results[group.faults[i]].reached_masked = true;
    }
}

template <int L>
void finish_groups(std::vector<std::unique_ptr<Group<L>>>& groups, Context& context) {
    for (auto& group : groups) {
        Word<L> reached = group->engine.reached_state();
        for (size_t i = 0; i < group->faults.size(); ++i) {
            if (reached.bit(static_cast<int>(i) + 1)) context.results[group->faults[i]].reached_state = true;
        }
        context.statistics.group_cycles += group->cycles;
        context.statistics.oscillations += group->engine.oscillations();
    }
}

template <typename Work>
void parallel(int count, int threads, Work&& work) {
    std::atomic<int> next{0};
    std::string error;
    std::mutex lock;
    auto worker = [&] {
        try {
            while (true) {
                int item = next++;
                if (item >= count) break;
                work(item);
            }
        } catch (const std::exception& failure) {
            std::lock_guard<std::mutex> guard(lock);
            if (error.empty()) error = failure.what();
            next = count;
        }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < std::min(threads, count); ++t) pool.emplace_back(worker);
    for (auto& thread : pool) thread.join();
    if (!error.empty()) fail(error);
}

// Chooses the width that ends a chunk soonest: rounds of groups over the
// threads, times the cost of one group. Costs are relative to width 4, as
// measured on the release 1.2 capture patterns.
int width_for(size_t faults, const Context& context) {
    const double cost[] = {0.0, 0.70, 0.77, 0.0, 1.0};
    int best = 1;
    double best_time = 0.0;
    for (int width = 1; width <= std::min(context.options.width, WIDEST); width *= 2) {
        size_t groups = (faults + 64 * width - 2) / (64 * width - 1);
        size_t rounds = (groups + context.options.threads - 1) / context.options.threads;
        double time = static_cast<double>(rounds) * cost[width];
        if (width == 1 || time <= best_time) {
            best = width;
            best_time = time;
        }
    }
    return best;
}

template <int L>
void run_from(std::vector<std::unique_ptr<Group<L>>>& groups, Context& context, size_t chunk);

// Packs the live faults of the old groups into new groups of width M
template <int L, int M>
void regroup(std::vector<std::unique_ptr<Group<L>>>& old_groups, Context& context, size_t chunk) {
    struct Origin {
        int group;
        int machine;
    };
    std::vector<std::pair<int, Origin>> live;
    for (size_t g = 0; g < old_groups.size(); ++g) {
        const Group<L>& group = *old_groups[g];
        for (size_t i = 0; i < group.faults.size(); ++i) {
            if (group.live.bit(static_cast<int>(i) + 1)) {
                live.push_back({group.faults[i], {static_cast<int>(g), static_cast<int>(i) + 1}});
            }
        }
    }
    std::sort(live.begin(), live.end(), [](const auto& a, const auto& b) { return a.first < b.first; });
    int reference = -1;
    for (size_t g = 0; g < old_groups.size() && reference < 0; ++g) {
        if (old_groups[g]->cursor.cycle == context.boundaries[chunk - 1] ||
            old_groups[g]->cursor.cycle >= context.program.cycles.size()) {
            reference = static_cast<int>(g);
        }
    }
    if (reference < 0) fail("no group reached the chunk boundary");

    const int per_group = 64 * M - 1;
    int count = static_cast<int>((live.size() + per_group - 1) / per_group);
    std::vector<std::unique_ptr<Group<M>>> groups(count);
    parallel(count, context.options.threads, [&](int g) {
        auto group = std::make_unique<Group<M>>(context.design);
        group->engine.reset();
        group->cursor = old_groups[reference]->cursor;
        size_t first = static_cast<size_t>(g) * per_group;
        size_t last = std::min(live.size(), first + per_group);
        for (size_t i = first; i < last; ++i) group->faults.push_back(live[i].first);
        for (int machine = 0; machine < 64 * M; ++machine) {
            size_t index = first + machine - 1;
            if (machine == 0 || index >= last) {
                group->engine.copy_machine(old_groups[reference]->engine, 0, machine);
            } else {
                const Origin& origin = live[index].second;
                group->engine.copy_machine(old_groups[origin.group]->engine, origin.machine, machine);
            }
        }
        load_faults(*group, context);
        groups[g] = std::move(group);
    });
    finish_groups(old_groups, context);
    old_groups.clear();
    run_from(groups, context, chunk);
}

template <int L>
void run_from(std::vector<std::unique_ptr<Group<L>>>& groups, Context& context, size_t chunk) {
    while (chunk < context.boundaries.size()) {
        size_t end = context.boundaries[chunk];
        parallel(static_cast<int>(groups.size()), context.options.threads,
                 [&](int g) { run_chunk(*groups[g], context, end); });
        ++chunk;

        size_t live = 0;
        int active = 0;
        for (const auto& group : groups) {
            int count = 0;
            for (int i = 0; i < 64 * L; ++i) count += group->live.bit(i);
            live += count;
            active += count > 0;
        }
        if (context.options.verbose) {
            std::lock_guard<std::mutex> guard(context.report);
            long cycle = 0;
            for (const auto& group : groups) cycle = std::max(cycle, group->cursor.tester_cycle);
            std::fprintf(stderr, "fsim: cycle %ld: %zu faults left in %d groups of %d, %.1f s\n", cycle, live, active,
                         64 * L - 1, context.clock.seconds());
        }
        if (live == 0 || chunk >= context.boundaries.size()) break;

        int width = width_for(live, context);
        int wanted = static_cast<int>((live + 64 * width - 2) / (64 * width - 1));
        if (context.options.churn) width = std::min(context.options.width, 1 << (chunk % 3));
        else if (width == L && wanted >= active) continue;
        switch (width) {
            case 1: regroup<L, 1>(groups, context, chunk); return;
            case 2: regroup<L, 2>(groups, context, chunk); return;
            default: regroup<L, 4>(groups, context, chunk); return;
        }
    }
    finish_groups(groups, context);
    groups.clear();
}

template <int L>
void start_groups(Context& context, const std::vector<int>& batch) {
    const int per_group = 64 * L - 1;
    int count = static_cast<int>((batch.size() + per_group - 1) / per_group);
    std::vector<std::unique_ptr<Group<L>>> groups(count);
    parallel(count, context.options.threads, [&](int g) {
        auto group = std::make_unique<Group<L>>(context.design);
        size_t first = static_cast<size_t>(g) * per_group;
        for (size_t i = first; i < std::min(batch.size(), first + per_group); ++i) group->faults.push_back(batch[i]);
        load_faults(*group, context);
        start_program(group->engine, context.design);
        groups[g] = std::move(group);
    });
    context.statistics.groups += count;
    run_from(groups, context, 0);
}

}  // namespace

std::vector<FaultResult> run_faults(const Design& design, const TesterProgram& program,
                                    const std::vector<Fault>& faults, const FaultRunOptions& options,
                                    FaultRunStatistics& statistics) {
    PortMap ports(design, program);
    for (char c : program.expect_text) {
        if (c == 'S') fail(program.path + ": strobe marks left; run the good machine first");
    }
    if (options.width != 1 && options.width != 2 && options.width != 4) fail("--width must be 1, 2 or 4");

    std::vector<FaultResult> results(faults.size());
    std::vector<uint8_t> seen(faults.size(), 0);
    Context context{design, program, ports, faults, options, std::vector<char>(program.segments.size(), 1),
                    static_cast<int>(program.segments.size()) - 1, {}, results, seen, statistics, {}, {}};
    if (!options.segments.empty()) {
        std::fill(context.counted_segment.begin(), context.counted_segment.end(), 0);
        context.last_segment = -1;
        for (const auto& name : options.segments) {
            bool found = false;
            for (size_t s = 0; s < program.segments.size(); ++s) {
                if (program.segments[s].name != name) continue;
                context.counted_segment[s] = 1;
                context.last_segment = std::max(context.last_segment, static_cast<int>(s));
                found = true;
            }
            if (!found) fail(program.path + ": no segment named " + name);
        }
    }
    long since = 0;
    for (size_t c = 0; c < program.cycles.size(); ++c) {
        since += program.cycles[c].repeat;
        if (since >= options.chunk_cycles) {
            context.boundaries.push_back(c + 1);
            since = 0;
        }
    }
    if (context.boundaries.empty() || context.boundaries.back() != program.cycles.size()) {
        context.boundaries.push_back(program.cycles.size());
    }

    // Batches bound the memory of the groups alive at one time
    size_t batch_faults = static_cast<size_t>(std::max(16, 4 * options.threads)) * (64 * WIDEST - 1);
    for (size_t first = 0; first < faults.size(); first += batch_faults) {
        std::vector<int> batch;
        for (size_t f = first; f < std::min(faults.size(), first + batch_faults); ++f) batch.push_back(static_cast<int>(f));
        switch (width_for(batch.size(), context)) {
            case 1: start_groups<1>(context, batch); break;
            case 2: start_groups<2>(context, batch); break;
            default: start_groups<4>(context, batch); break;
        }
    }
    for (size_t f = 0; f < faults.size(); ++f) {
        uint8_t opposite = faults[f].stuck ? 1 : 2;
        results[f].excited = (seen[f] & opposite) != 0;
    }
    statistics.seconds = context.clock.seconds();
    return results;
}

// ----------------------------------------------------------------------------
// Capture frames
// ----------------------------------------------------------------------------

long write_capture_frames(const Design& design, const TesterProgram& program, const std::string& segment,
                          const std::string& prefix) {
    int wanted = -1;
    for (size_t s = 0; s < program.segments.size(); ++s) {
        if (program.segments[s].name == segment) wanted = static_cast<int>(s);
    }
    if (wanted < 0) fail(program.path + ": no segment named " + segment);
    int scan_enable = design.find_input("scan_en");
    if (scan_enable < 0) fail("the netlist has no scan_en input");
    int scan_enable_net = design.input_nets[scan_enable];

    std::ofstream names(prefix + ".nets");
    for (const auto& name : design.net_names) names << name << '\n';
    std::ofstream rows(prefix + ".bin", std::ios::binary);
    std::ofstream index(prefix + ".index");
    if (!names || !rows || !index) fail("cannot write " + prefix + ".*");

    PortMap ports(design, program);
    Engine<1> engine(design);
    std::vector<char> row(design.net_count());
    auto write_row = [&] {
        for (int net = 0; net < design.net_count(); ++net) row[net] = static_cast<char>(engine.value(net).level(0));
        rows.write(row.data(), static_cast<std::streamsize>(row.size()));
    };

    // The strobe precedes the clock edge, so the next settled point is the edge
    long edges = 0;
    bool after_edge = false;
    auto strobe = [&](const StrobeContext& context) {
        if (context.segment != wanted || engine.value(scan_enable_net).level(0) != 0) return;
        index << program.cycles[context.cycle_index].pattern << ' ' << context.tester_cycle << '\n';
        write_row();
        after_edge = true;
        ++edges;
    };
    auto settled = [&] {
        if (!after_edge) return;
        write_row();
        after_edge = false;
    };
    RunOptions options;
    options.last_segment = wanted;
    start_program(engine, design);
    Cursor cursor;
    run_cycles(engine, design, program, ports, options, cursor, program.cycles.size(), strobe, settled, [] { return true; });
    if (!rows || !index) fail("cannot write " + prefix + ".*");
    return edges;
}
