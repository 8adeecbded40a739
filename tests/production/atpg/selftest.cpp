// ============================================================================
// selftest.cpp      Known verdicts on small netlists
// ============================================================================

#include "common.h"
#include "cubes.h"
#include "flow.h"
#include "liberty.h"
#include "netlist.h"
#include "patterns.h"

#include <cstdio>
#include <dirent.h>
#include <map>
#include <sstream>

namespace {

struct Case {
    Netlist             netlist;
    Design              design;
    Chains              chains;
    Conditions          conditions;
    std::vector<int8_t> held;
};

const char* outcome_name(Outcome outcome) {
    switch (outcome) {
        case Outcome::Cube: return "detected";
        case Outcome::Untestable: return "untestable-capture";
        default: return "aborted";
    }
}

// Every fill of the cube's free bits must detect in the whole graph
bool detects_every_fill(const Model& model, const FaultSite& site, const Cube& cube, uint64_t seed) {
    Xorshift64Star random(seed);
    Block block;
    block.free.assign(model.free.size(), Lanes{0, 0});
    for (size_t v = 0; v < model.free.size(); ++v) {
        uint64_t draw = random.next();
        block.free[v] = {~draw, draw};
    }
    for (const auto& [variable, level] : cube.bits) block.free[variable] = lanes_constant(level);
    block.used = ~uint64_t(0);
    std::vector<Lanes> good;
    simulate_good(model, block, good);
    FaultPropagator propagator(model);
    return propagator.detect(site, good, block.used) == ~uint64_t(0);
}

int run_case(const Case& test, const std::string& name, const std::string& expected_path, bool skip_fall,
             std::vector<std::string>& failures) {
    ModelOptions options;
    options.skip_fall = skip_fall;
    Model model(test.design, test.chains, test.conditions, test.held, options);
    CubeFinder finder(model, 10000);
    int differing = 0;
    auto report = [&](const std::string& text) {
        if (!skip_fall) failures.push_back(name + ": " + text);
    };

    // Listed verdicts
    std::istringstream stream(read_file(expected_path));
    std::string line;
    std::vector<Fault> listed;
    std::vector<std::string> wanted;
    while (std::getline(stream, line)) {
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        auto words = split_words(line);
        if (words.empty()) continue;
        if (words.size() != 3) fail(expected_path + ": expected 'INSTANCE/PIN sa0|sa1 VERDICT'");
        wanted.push_back(words[2]);
        listed.push_back({});
        std::string fault_name = words[0] + " " + words[1];
        bool found = false;
        for (const Fault& fault : fault_universe(test.design).faults) {
            if (fault.name != fault_name) continue;
            listed.back() = fault;
            found = true;
        }
        if (!found) fail(expected_path + ": no fault " + fault_name);
    }
    // Faults on a chain cell's clock path are left to the flush, and only those
    std::vector<char> clock_path = clock_path_faults(test.design, test.chains, listed);
    for (size_t f = 0; f < listed.size(); ++f) {
        bool shift = wanted[f] == "shift";
        if (clock_path[f] != shift) {
            ++differing;
            report(listed[f].name + (shift ? " is not" : " is") + " taken for a fault on a chain cell's clock path");
        } else if (shift && !skip_fall) {
            std::printf("  %-24s %-20s\n", listed[f].name.c_str(), "on a clock path");
        }
    }
    const Cube* planted_from = nullptr;
    int planted_fault = -1;
    std::vector<CubeResult> results;
    for (size_t f = 0; f < listed.size(); ++f) results.push_back(finder.find(model.site(listed[f])));
    for (size_t f = 0; f < listed.size(); ++f) {
        if (wanted[f] == "shift") continue;
        const CubeResult& result = results[f];
        const char* got = outcome_name(result.outcome);
        if (got != wanted[f]) {
            ++differing;
            report(listed[f].name + " is " + got + ", expected " + wanted[f]);
            continue;
        }
        if (skip_fall) continue;
        std::printf("  %-24s %-20s %3zu bits of %3d\n", listed[f].name.c_str(), got, result.cube.bits.size(),
                    result.support);
        if (result.outcome != Outcome::Cube) continue;
        if (!detects_every_fill(model, model.site(listed[f]), result.cube, 0x5E1F7E57 + f)) {
            report(listed[f].name + ": a random fill of its cube misses it");
        }
        if (!planted_from) {
            planted_from = &result.cube;
            planted_fault = static_cast<int>(f);
        }
    }
    if (skip_fall) return differing;

    // A cube offered for the opposite stuck value must be refused
    if (!planted_from) {
        report("no cube to plant");
    } else {
        Fault opposite = listed[planted_fault];
        opposite.stuck = 1 - opposite.stuck;
        if (finder.confirms(model.site(opposite), *planted_from)) {
            report("the cube of " + listed[planted_fault].name + " passed as a test of the opposite stuck value");
        } else {
            std::printf("  planted: the cube of %s offered for sa%d is refused\n", listed[planted_fault].name.c_str(),
                        opposite.stuck);
        }
    }

    // Whole flow over the case's universe, and the pattern file read back
    auto universe = fault_universe(test.design).faults;
    FlowOptions flow;
    flow.threads = 2;
    flow.seed = 0x43484D4514000099ull;
    flow.batch = 4;
    flow.verbose = false;
    FlowResult result = run_flow(model, universe, {}, flow);
    for (size_t f = 0; f < listed.size(); ++f) {
        for (size_t u = 0; u < universe.size(); ++u) {
            if (universe[u].name != listed[f].name) continue;
            bool detected = result.faults[u].verdict == Verdict::Detected;
            if (detected != (wanted[f] == "detected")) report("the flow's verdict on " + listed[f].name + " differs");
        }
    }
    std::string path = "/tmp/atpg_selftest_" + name + ".patterns";
    write_patterns(path, model, result.patterns);
    auto back = read_patterns(path, model);
    std::remove(path.c_str());
    if (back.size() != result.patterns.size()) report("pattern file read back with another count");
    for (size_t p = 0; p < back.size() && p < result.patterns.size(); ++p) {
        if (back[p].level != result.patterns[p].level) report("pattern " + std::to_string(p) + " read back differently");
    }
    long detected = 0;
    for (const auto& state : result.faults) detected += state.verdict == Verdict::Detected;
    std::printf("  flow: %ld of %zu faults detected by %zu patterns\n", detected, universe.size(), result.patterns.size());
    return differing;
}

}  // namespace

int selftest_mode(const std::vector<std::string>& liberty_paths, const std::string& directory) {
    Liberty liberty;
    for (const auto& path : liberty_paths) liberty.read(path);
    std::vector<std::string> names;
    DIR* listing = opendir(directory.c_str());
    if (!listing) fail("cannot read " + directory);
    while (dirent* entry = readdir(listing)) {
        std::string file = entry->d_name;
        if (file.size() > 2 && file.substr(file.size() - 2) == ".v") names.push_back(file.substr(0, file.size() - 2));
    }
    closedir(listing);
    std::sort(names.begin(), names.end());
    if (names.empty()) fail(directory + ": no cases");

    std::vector<std::string> failures;
    for (const auto& name : names) {
        std::string stem = directory + "/" + name;
        Case test;
        test.netlist.read(stem + ".v");
        test.design.build(test.netlist, liberty);
        test.chains.read(stem + ".chains", test.design);
        test.conditions.read(stem + ".conditions");
        test.held.assign(test.design.sequentials.size(), 2);
        std::printf("%s\n", name.c_str());
        run_case(test, name, stem + ".expected", false, failures);

        // Without the fall the falling-edge cells capture nothing, and some verdict must change
        int changed = run_case(test, name, stem + ".expected", true, failures);
        if (changed == 0) failures.push_back(name + ": a frame without the fall gives the same verdicts");
        else std::printf("  planted: a frame without the fall changes %d verdicts\n", changed);
    }
    for (const auto& failure : failures) std::printf("FAIL  %s\n", failure.c_str());
    if (!failures.empty()) return 1;
    std::printf("PASS  %zu cases: listed verdicts, every fill of each cube, planted cube and frame refused\n",
                names.size());
    return 0;
}
