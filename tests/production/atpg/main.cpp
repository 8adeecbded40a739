// ============================================================================
// main.cpp      Command line of the test generator
// ============================================================================

#include "common.h"
#include "cubes.h"
#include "design.h"
#include "faults.h"
#include "flow.h"
#include "liberty.h"
#include "model.h"
#include "netlist.h"
#include "patterns.h"
#include "simulate.h"

#include <cstdio>
#include <fstream>
#include <map>
#include <memory>
#include <set>
#include <sstream>

namespace {

const char* const USAGE =
    "usage:\n"
    "  atpg frames-check DESIGN --frames PREFIX --patterns P [--count N] [--plant skip-fall]\n"
    "  atpg run          DESIGN [--frames PREFIX] --faults LIST [--initial P] --seed S --conflicts N --threads T\n"
    "                    --patterns OUT --status OUT --summary OUT [--trace OUT]\n"
    "  atpg hold-check   DESIGN --patterns P [--plant turn-over]\n"
    "  atpg confirm      DESIGN [--frames PREFIX] --patterns P --faults LIST --threads T --out STATUS\n"
    "  atpg checkset     DESIGN [--frames PREFIX] --patterns P --status S --judged RESULTS.csv --count N --seed S\n"
    "                    --out LIST --planted LIST\n"
    "  atpg selftest     --liberty L ... --cases DIR\n"
    "DESIGN is --netlist V --liberty L [--liberty L2 ...] --chains CHAINS --conditions FILE\n";

struct Arguments {
    std::string                                     mode;
    std::map<std::string, std::vector<std::string>> values;

    Arguments(int count, char** words) {
        if (count < 2) fail(USAGE);
        mode = words[1];
        for (int i = 2; i < count; ++i) {
            std::string key = words[i];
            if (!starts_with(key, "--") || i + 1 >= count) fail("bad argument '" + key + "'\n" + USAGE);
            values[key.substr(2)].push_back(words[++i]);
        }
    }
    std::string one(const std::string& key) const {
        auto found = values.find(key);
        if (found == values.end()) fail("missing --" + key + "\n" + USAGE);
        if (found->second.size() != 1) fail("--" + key + " given more than once");
        return found->second[0];
    }
    std::string optional(const std::string& key) const { return values.count(key) ? one(key) : std::string(); }
    std::vector<std::string> many(const std::string& key) const {
        auto found = values.find(key);
        if (found == values.end()) fail("missing --" + key + "\n" + USAGE);
        return found->second;
    }
    long integer(const std::string& key) const { return parse_integer(one(key), "--" + key); }
    void allow(std::initializer_list<const char*> keys) const {
        for (const auto& [key, list] : values) {
            bool known = false;
            for (const char* allowed : {"netlist", "liberty", "chains", "conditions", "frames"}) known |= key == allowed;
            for (const char* allowed : keys) known |= key == allowed;
            if (!known) fail("unknown option --" + key + " for " + mode + "\n" + USAGE);
        }
    }
};

// Netlist, cells, chains, conditions and held state, kept together
struct Setup {
    Netlist             netlist;
    Liberty             liberty;
    Design              design;
    Chains              chains;
    Conditions          conditions;
    Frames              frames;
    std::vector<int8_t> held;
    std::unique_ptr<Model> model;

    void load(const Arguments& arguments, const ModelOptions& options = {}) {
        Stopwatch clock;
        for (const auto& path : arguments.many("liberty")) liberty.read(path);
        netlist.read(arguments.one("netlist"));
        design.build(netlist, liberty);
        chains.read(arguments.one("chains"), design);
        conditions.read(arguments.one("conditions"));
        std::string prefix = arguments.optional("frames");
        if (prefix.empty()) {
            held.assign(design.sequentials.size(), 2);
        } else {
            frames.read(prefix, design);
            held = held_levels(frames, design, chains);
        }
        model = std::make_unique<Model>(design, chains, conditions, held, options);
        long known = 0, outside = 0;
        for (size_t s = 0; s < held.size(); ++s) {
            if (chains.element_flop[s] >= 0) continue;
            ++outside;
            known += held[s] != 2;
        }
        std::fprintf(stderr,
                     "atpg: %s: %zu gates, %zu state elements, %zu chain flops, %ld outside the chains (%ld held "
                     "known); %d nodes, %zu free variables, %zu observation points (%ld more never known), %ld loops cut; "
                     "%.1f s\n",
                     arguments.one("netlist").c_str(), design.gates.size(), design.sequentials.size(),
                     chains.flops.size(), outside, known, model->node_count(), model->free.size(),
                     model->observations.size(), model->never_known, model->cuts, clock.seconds());
        for (const auto& name : model->cut_names) std::fprintf(stderr, "atpg: loop cut at %s\n", name.c_str());
    }
};

const char* verdict_name(Verdict verdict) {
    switch (verdict) {
        case Verdict::Detected: return "detected";
        case Verdict::Untestable: return "untestable-capture";
        case Verdict::Aborted: return "aborted";
        default: return "not-targeted";
    }
}

// ----------------------------------------------------------------------------
// frames-check
// ----------------------------------------------------------------------------

int frames_check_mode(const Arguments& arguments) {
    arguments.allow({"patterns", "count", "plant"});
    ModelOptions options;
    options.complete = true;
    std::string plant = arguments.optional("plant");
    if (plant == "skip-fall") options.skip_fall = true;
    else if (!plant.empty()) fail("--plant takes skip-fall");
    Setup setup;
    setup.load(arguments, options);
    const Model& model = *setup.model;
    const Frames& frames = setup.frames;
    if (frames.nets == 0) fail("frames-check needs --frames");
    auto patterns = read_patterns(arguments.one("patterns"), model);
    std::map<int, size_t> by_number;
    for (size_t p = 0; p < patterns.size(); ++p) by_number[patterns[p].number] = p;
    long count = arguments.values.count("count") ? arguments.integer("count") : LANES;
    count = std::min<long>(count, static_cast<long>(frames.patterns.size()));

    long compared[2] = {0, 0}, unknown[2] = {0, 0}, wrong[2] = {0, 0};
    std::vector<std::string> examples;
    for (long first = 0; first < count; first += LANES) {
        std::vector<Pattern> block_patterns;
        for (long edge = first; edge < std::min(count, first + LANES); ++edge) {
            auto found = by_number.find(frames.patterns[edge]);
            if (found == by_number.end()) fail("pattern " + std::to_string(frames.patterns[edge]) + " is not in the pattern file");
            block_patterns.push_back(patterns[found->second]);
        }
        Block block = make_block(model, block_patterns, 0);
        std::vector<Lanes> good;
        simulate_good(model, block, good);
        for (int side = 0; side < 2; ++side) {
            int step = side == 0 ? FALL : RISE;
            for (int net = FIXED_NETS; net < frames.nets; ++net) {
                int node = model.net_node(net, step);
                if (node < 0) fail("net " + model.design.net_names[net] + " has no node at the " + STEP_NAMES[step]);
                for (size_t lane = 0; lane < block_patterns.size(); ++lane) {
                    long edge = first + static_cast<long>(lane);
                    int expected = side == 0 ? frames.before(edge)[net] : frames.after(edge)[net];
                    int level = lane_level(good[node], static_cast<int>(lane));
                    ++compared[side];
                    unknown[side] += level == 2;
                    if (level == expected) continue;
                    ++wrong[side];
                    if (examples.size() < 20) {
                        examples.push_back(model.design.net_names[net] + " at the " + STEP_NAMES[step] + " of pattern " +
                                           std::to_string(frames.patterns[edge]) + ": generator " +
                                           std::to_string(level) + ", fault simulator " + std::to_string(expected));
                    }
                }
            }
        }
    }
    std::printf("%-34s %12s %12s %12s\n", "frame", "compared", "unknown", "differing");
    std::printf("%-34s %12ld %12ld %12ld\n", "strobe after the fall", compared[0], unknown[0], wrong[0]);
    std::printf("%-34s %12ld %12ld %12ld\n", "after the rise", compared[1], unknown[1], wrong[1]);
    for (const auto& example : examples) std::printf("  %s\n", example.c_str());
    if (wrong[0] || wrong[1]) {
        std::printf("FAIL  the generator's frame differs from the fault simulator's on %ld levels of %ld patterns\n",
                    wrong[0] + wrong[1], count);
        return 1;
    }
    std::printf("PASS  every net of %ld patterns has the fault simulator's level after the fall and after the rise\n",
                count);
    return 0;
}

// ----------------------------------------------------------------------------
// run
// ----------------------------------------------------------------------------

uint64_t parse_seed(const std::string& text) {
    size_t used = 0;
    uint64_t value = std::stoull(text, &used, 0);
    if (used != text.size() || value == 0) fail("--seed needs a nonzero number");
    return value;
}

void write_status(const std::string& path, const std::vector<Fault>& faults, const std::vector<FaultState>& states,
                  const std::string& header) {
    std::ofstream stream(path);
    if (!stream) fail("cannot write " + path);
    stream << header;
    for (size_t f = 0; f < faults.size(); ++f) {
        stream << faults[f].name << ' ' << verdict_name(states[f].verdict);
        if (states[f].verdict == Verdict::Detected) stream << ' ' << states[f].pattern;
        stream << '\n';
    }
    if (!stream) fail("cannot write " + path);
}

int run_mode(const Arguments& arguments) {
    arguments.allow({"faults", "initial", "seed", "conflicts", "threads", "patterns", "status", "summary", "trace"});
    Setup setup;
    setup.load(arguments);
    const Model& model = *setup.model;
    auto faults = read_fault_list(setup.design, arguments.one("faults"));
    std::vector<Pattern> initial;
    if (!arguments.optional("initial").empty()) initial = read_patterns(arguments.one("initial"), model);
    FlowOptions options;
    options.threads = static_cast<int>(arguments.integer("threads"));
    options.conflict_limit = static_cast<int>(arguments.integer("conflicts"));
    options.seed = parse_seed(arguments.one("seed"));
    options.trace = arguments.optional("trace");
    if (options.threads < 1 || options.threads > 64) fail("--threads must be 1 to 64");
    if (options.conflict_limit < 1) fail("--conflicts must be positive");

    FlowResult result = run_flow(model, faults, initial, options);
    write_patterns(arguments.one("patterns"), model, result.patterns);

    long counts[4] = {0, 0, 0, 0};
    for (const auto& state : result.faults) ++counts[static_cast<int>(state.verdict)];
    long detected = counts[static_cast<int>(Verdict::Detected)];
    long untestable = counts[static_cast<int>(Verdict::Untestable)];
    long aborted = counts[static_cast<int>(Verdict::Aborted)];
    long open = counts[static_cast<int>(Verdict::NotTargeted)];
    long total = static_cast<long>(faults.size());

    char line[256];
    std::ostringstream header;
    header << "# Generated by the test generator (tests/production/atpg) from " << arguments.one("faults") << "\n";
    header << "# Conflict limit per SAT call: " << options.conflict_limit << "; fill seed " << arguments.one("seed")
           << "; " << options.threads << " threads\n";
    header << "# Verdicts are the generator's own, in its single-capture frame; the fault simulator's run of the\n"
           << "# whole program is the judge of detections.\n";
    write_status(arguments.one("status"), faults, result.faults, header.str());

    // Each pattern is one load of 635 shift cycles and two capture cycles; the
    // last unload adds one more load's length
    const long shift_cycles = 635;
    long cycles = static_cast<long>(result.patterns.size()) * (shift_cycles + 2) + shift_cycles;
    std::ofstream summary(arguments.one("summary"));
    if (!summary) fail("cannot write " + arguments.one("summary"));
    summary << "# Generated by the test generator (tests/production/atpg); figures are the generator's own\n\n";
    auto row = [&](const char* name, const std::string& value) {
        std::snprintf(line, sizeof line, "%-48s %16s\n", name, value.c_str());
        summary << line;
    };
    auto percent = [](long part, long whole) {
        char text[32];
        std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * part / whole : 0.0);
        return std::string(text);
    };
    row("faults in the list", std::to_string(total));
    row("targeted by the SAT search", std::to_string(result.targeted));
    row("test cubes found", std::to_string(result.cubes));
    row("detected (generator)", std::to_string(detected));
    row("untestable in capture (generator)", std::to_string(untestable));
    row("aborted at the conflict limit", std::to_string(aborted));
    row("not targeted", std::to_string(open));
    row("of them on the clock path of a chain cell", std::to_string(result.shift_faults));
    row("conflict limit per fault", std::to_string(options.conflict_limit));
    row("generator coverage of the whole list", percent(detected, total));
    row("generator coverage of the capture-testable faults", percent(detected, total - untestable));
    row("cubes found again under an open pattern's bits", std::to_string(result.compacted));
    row("initial patterns offered", std::to_string(result.initial_patterns));
    row("their load bits set to the held levels", std::to_string(result.initial_bits_held));
    row("initial patterns kept", std::to_string(result.initial_kept));
    row("deterministic patterns before compaction", std::to_string(result.generated_patterns));
    row("patterns kept", std::to_string(result.patterns.size()));
    row("tester cycles of the capture part (40 ns)", std::to_string(cycles));
    std::snprintf(line, sizeof line, "%.2f ms", cycles * 40e-6);
    row("tester time of the capture part", line);
    std::snprintf(line, sizeof line, "%.0f s", result.seconds);
    row("run time", line);
    row("threads", std::to_string(options.threads));
    summary << "\nDetected faults (generator) by the first patterns kept:\n\n";
    std::snprintf(line, sizeof line, "%10s %12s %10s %14s\n", "patterns", "detected", "whole list", "tester time");
    summary << line;
    for (const auto& [limit, count] : result.curve) {
        std::snprintf(line, sizeof line, "%10d %12ld %9.2f%% %11.2f ms\n", limit, count, 100.0 * count / total,
                      (static_cast<long>(limit) * (shift_cycles + 2) + shift_cycles) * 40e-6);
        summary << line;
    }
    if (!summary) fail("cannot write " + arguments.one("summary"));
    std::fprintf(stderr, "atpg: %ld of %ld faults detected (generator), %ld untestable in capture, %ld aborted, "
                 "%zu patterns, %.0f s on %d threads\n", detected, total, untestable, aborted, result.patterns.size(),
                 result.seconds, options.threads);
    return 0;
}

// ----------------------------------------------------------------------------
// hold-check
// ----------------------------------------------------------------------------

// Every pattern must load the held levels of the conditions' load lines
int hold_check_mode(const Arguments& arguments) {
    arguments.allow({"patterns", "plant"});
    Setup setup;
    setup.load(arguments);
    const Model& model = *setup.model;
    auto patterns = read_patterns(arguments.one("patterns"), model);
    long held = 0;
    for (int8_t level : model.pinned) held += level != 2;
    if (held == 0) fail("the conditions hold no chain cell");
    std::string plant = arguments.optional("plant");
    if (plant == "turn-over") {
        // The first load line's cell (bist_active) turned over in the first pattern
        const std::string& first = model.conditions.loads.front().first;
        for (size_t v = 0; v < model.free.size(); ++v) {
            if (model.pinned[v] == 2) continue;
            const auto& [chain, position] = model.chains.flops[model.free[v].flop];
            if (model.chains.cells[chain][position].instance != first) continue;
            patterns.at(0).level[v] = static_cast<int8_t>(1 - model.pinned[v]);
        }
    } else if (!plant.empty()) {
        fail("--plant takes turn-over");
    }
    long broken = 0;
    for (const Pattern& pattern : patterns) {
        std::string text = model.pinned_broken(pattern.level);
        if (text.empty()) continue;
        if (++broken <= 10) std::printf("  pattern %d: %s\n", pattern.number, text.c_str());
    }
    if (broken) {
        std::printf("FAIL  %ld of %zu patterns break the held load of %ld chain cells\n", broken, patterns.size(), held);
        return 1;
    }
    std::printf("PASS  all %zu patterns load the held levels into %ld chain cells\n", patterns.size(), held);
    return 0;
}

// ----------------------------------------------------------------------------
// confirm
// ----------------------------------------------------------------------------

int confirm_mode(const Arguments& arguments) {
    arguments.allow({"patterns", "faults", "threads", "out"});
    Setup setup;
    setup.load(arguments);
    const Model& model = *setup.model;
    auto faults = read_fault_list(setup.design, arguments.one("faults"));
    auto patterns = read_patterns(arguments.one("patterns"), model);
    std::vector<FaultSite> sites;
    for (const auto& fault : faults) sites.push_back(model.site(fault));
    std::vector<char> wanted(faults.size(), 1);
    auto first = simulate_patterns(model, sites, patterns, wanted, static_cast<int>(arguments.integer("threads")));
    std::vector<FaultState> states(faults.size());
    long detected = 0;
    for (size_t f = 0; f < faults.size(); ++f) {
        if (first[f] < 0) continue;
        states[f].verdict = Verdict::Detected;
        states[f].pattern = patterns[first[f]].number;
        ++detected;
    }
    write_status(arguments.one("out"), faults, states,
                 "# Generated by the test generator's confirm mode from " + arguments.one("patterns") + "\n");
    std::fprintf(stderr, "atpg: %ld of %zu faults detected in the frame by %zu patterns\n", detected, faults.size(),
                 patterns.size());
    return 0;
}

// ----------------------------------------------------------------------------
// checkset
// ----------------------------------------------------------------------------

std::map<std::string, std::pair<std::string, int>> read_status(const std::string& path) {
    std::map<std::string, std::pair<std::string, int>> result;
    std::istringstream stream(read_file(path));
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        ++number;
        if (line.empty() || line[0] == '#') continue;
        auto words = split_words(line);
        if (words.size() < 3) fail(path + ":" + std::to_string(number) + ": unparsed line");
        int pattern = words.size() == 4 ? static_cast<int>(parse_integer(words[3], path)) : -1;
        result[words[0] + " " + words[1]] = {words[2], pattern};
    }
    return result;
}

int checkset_mode(const Arguments& arguments) {
    arguments.allow({"patterns", "status", "judged", "count", "seed", "out", "planted", "threads"});
    Setup setup;
    setup.load(arguments);
    const Model& model = *setup.model;
    auto patterns = read_patterns(arguments.one("patterns"), model);
    auto status = read_status(arguments.one("status"));
    long count = arguments.integer("count");
    Xorshift64Star random(parse_seed(arguments.one("seed")));

    // Faults the judge left undetected in its last whole-program run
    std::set<std::string> judged_missed, judged_found;
    {
        std::istringstream stream(read_file(arguments.one("judged")));
        std::string line;
        std::getline(stream, line);
        if (!starts_with(line, "fault,detected")) fail(arguments.one("judged") + ": not a fault simulator result file");
        while (std::getline(stream, line)) {
            auto fields = split_on(line, ',');
            if (fields.size() < 2) fail(arguments.one("judged") + ": unparsed line");
            (fields[1] == "0" ? judged_missed : judged_found).insert(fields[0]);
        }
    }

    // Claimed by a deterministic pattern, split by whether a falling-edge cell sees them
    std::vector<Fault> universe = fault_universe(setup.design).faults;
    std::vector<std::string> falling, other, planted;
    std::vector<std::unique_ptr<FaultPropagator>> propagators;
    FaultPropagator propagator(model);
    std::map<int, std::vector<Lanes>> good_of;
    for (const Fault& fault : universe) {
        auto found = status.find(fault.name);
        if (found == status.end()) continue;
        const auto& [verdict, pattern] = found->second;
        if (verdict == "untestable-capture" && judged_missed.count(fault.name)) planted.push_back(fault.name);
        if (verdict != "detected" || pattern < 0 || pattern >= static_cast<int>(patterns.size())) continue;
        if (patterns[pattern].targets == 0 || judged_found.count(fault.name)) continue;
        if (!good_of.count(pattern)) {
            std::vector<Pattern> one = {patterns[pattern]};
            Block block = make_block(model, one, 0);
            simulate_good(model, block, good_of[pattern]);
        }
        const auto& good = good_of[pattern];
        FaultSite site = model.site(fault);
        if (!(propagator.detect(site, good, 1) & 1)) fail(fault.name + " is not detected by its own pattern");
        bool through_fall = false;
        bool elsewhere = false;
        for (int node : propagator.touched()) {
            int o = model.observation_of[node];
            if (o < 0) continue;
            const Observation& observation = model.observations[o];
            bool fall = observation.flop >= 0 &&
                        model.chains.cells[model.chains.flops[observation.flop].first][model.chains.flops[observation.flop].second].falling;
            (fall ? through_fall : elsewhere) = true;
        }
        // Falling-edge faults come from the whole list, since the judged
        // sample holds few; the others must be misses of the judged program
        if (through_fall && !elsewhere) falling.push_back(fault.name);
        else if (judged_missed.count(fault.name)) other.push_back(fault.name);
    }
    auto pick = [&](std::vector<std::string>& from, long wanted) {
        std::vector<std::string> taken;
        while (static_cast<long>(taken.size()) < wanted && !from.empty()) {
            size_t index = (random.next() >> 32) % from.size();
            taken.push_back(from[index]);
            from.erase(from.begin() + static_cast<long>(index));
        }
        return taken;
    };
    auto spi = pick(falling, count / 2);
    auto rest = pick(other, count - static_cast<long>(spi.size()));
    if (spi.empty()) fail("no claimed fault is seen only through a falling-edge cell");
    if (planted.empty()) fail("no fault is both untestable in capture and missed by the judge for the planted entry");
    std::ofstream out(arguments.one("out"));
    out << "# Generated by the test generator's checkset mode: faults that deterministic patterns claim. The first\n"
        << "# " << spi.size() << " are seen only through falling-edge cells and were never found by the judge; the\n"
        << "# rest were missed by the last judged program.\n";
    for (const auto& name : spi) out << name << '\n';
    for (const auto& name : rest) out << name << '\n';
    std::ofstream planted_out(arguments.one("planted"));
    auto chosen = pick(planted, 1);
    planted_out << "# Generated by the test generator's checkset mode: a fault proved untestable in capture and\n"
                << "# missed by the last judged program, passed off as claimed; the judge must leave it undetected\n"
                << chosen[0] << '\n';
    if (!out || !planted_out) fail("cannot write the check set");
    std::fprintf(stderr, "atpg: check set of %zu faults (%zu through falling-edge cells), planted %s\n",
                 spi.size() + rest.size(), spi.size(), chosen[0].c_str());
    return 0;
}

}  // namespace

int selftest_mode(const std::vector<std::string>& liberty_paths, const std::string& directory);

int main(int count, char** words) {
    try {
        Arguments arguments(count, words);
        if (arguments.mode == "frames-check") return frames_check_mode(arguments);
        if (arguments.mode == "run") return run_mode(arguments);
        if (arguments.mode == "confirm") return confirm_mode(arguments);
        if (arguments.mode == "hold-check") return hold_check_mode(arguments);
        if (arguments.mode == "checkset") return checkset_mode(arguments);
        if (arguments.mode == "selftest") {
            arguments.allow({"cases"});
            return selftest_mode(arguments.many("liberty"), arguments.one("cases"));
        }
        fail("unknown mode '" + arguments.mode + "'\n" + USAGE);
    } catch (const std::exception& failure) {
        std::fprintf(stderr, "atpg: error: %s\n", failure.what());
        return 1;
    }
}
