// ============================================================================
// selftest.cpp      Known results on small netlists
// ============================================================================

#include "common.h"
#include "design.h"
#include "faults.h"
#include "program.h"
#include "simulate.h"

#include <algorithm>
#include <cstdio>
#include <dirent.h>
#include <sstream>
#include <sys/stat.h>

namespace {

bool exists(const std::string& path) {
    struct stat status;
    return stat(path.c_str(), &status) == 0;
}

std::vector<std::string> case_names(const std::string& directory) {
    std::vector<std::string> names;
    DIR* folder = opendir(directory.c_str());
    if (!folder) fail("cannot open " + directory);
    while (dirent* entry = readdir(folder)) {
        std::string name = entry->d_name;
        if (name.size() > 2 && name.compare(name.size() - 2, 2, ".v") == 0) names.push_back(name.substr(0, name.size() - 2));
    }
    closedir(folder);
    std::sort(names.begin(), names.end());
    if (names.empty()) fail(directory + ": no test cases");
    return names;
}

// Expected strobes: one line per V line of the program, in order
std::vector<std::string> failures_of_good(const TesterProgram& program, const std::string& path) {
    std::vector<std::string> problems;
    std::istringstream stream(read_file(path));
    std::string line;
    size_t cycle = 0;
    while (std::getline(stream, line)) {
        auto words = split_words(line);
        if (words.empty() || words[0][0] == '#') continue;
        while (cycle < program.cycles.size() && program.cycles[cycle].repeat != 1) ++cycle;
        if (cycle >= program.cycles.size()) {
            problems.push_back(path + ": more lines than V cycles");
            break;
        }
        std::string got(program.expects(program.cycles[cycle]), program.outputs.size());
        if (got != words[0]) {
            problems.push_back("line " + std::to_string(program.cycles[cycle].line + 1) + ": got " + got +
                               ", expected " + words[0]);
        }
        ++cycle;
    }
    while (cycle < program.cycles.size() && program.cycles[cycle].repeat != 1) ++cycle;
    if (cycle != program.cycles.size()) problems.push_back(path + ": fewer lines than V cycles");
    return problems;
}

}  // namespace

int selftest_mode(const std::vector<std::string>& liberty_paths, const std::string& directory) {
    Liberty liberty;
    for (const auto& path : liberty_paths) liberty.read(path);
    int passed = 0;
    int failed = 0;
    for (const auto& name : case_names(directory)) {
        std::string base = directory + "/" + name;
        std::vector<std::string> problems;
        try {
            Netlist netlist;
            netlist.read(base + ".v");
            Design design;
            design.build(netlist, liberty);
            TesterProgram program;
            program.read(base + ".pvec");
            GoodRun good = run_good(design, program, false);
            problems = good.mismatches;
            if (!exists(base + ".strobes")) fail(base + ".strobes is missing");
            auto strobe_problems = failures_of_good(program, base + ".strobes");
            problems.insert(problems.end(), strobe_problems.begin(), strobe_problems.end());

            if (exists(base + ".faults")) {
                auto faults = read_fault_list(design, base + ".faults");
                std::vector<int> expected;
                std::istringstream stream(read_file(base + ".faults"));
                std::string line;
                while (std::getline(stream, line)) {
                    auto hash = line.find('#');
                    if (hash == std::string::npos) continue;
                    auto words = split_words(line.substr(hash + 1));
                    if (words.empty() || (words[0] != "detected" && words[0] != "undetected")) continue;
                    expected.push_back(words[0] == "detected");
                }
                if (expected.size() != faults.size()) fail(base + ".faults: every fault needs '# detected' or '# undetected'");
                FaultRunOptions options;
                options.verbose = false;
                // Short chunks make the cases regroup and narrow their groups too
                for (int width : {1, 2, 4}) {
                    options.width = width;
                    options.threads = width == 2 ? 3 : 1;
                    options.chunk_cycles = width == 1 ? 2048 : 2;
                    options.churn = width != 1;
                    FaultRunStatistics statistics;
                    auto results = run_faults(design, program, faults, options, statistics);
                    for (size_t f = 0; f < faults.size(); ++f) {
                        if (results[f].detected != static_cast<bool>(expected[f])) {
                            problems.push_back(faults[f].name + (results[f].detected ? " detected" : " not detected") +
                                               " at width " + std::to_string(width));
                        }
                    }
                }
            }
        } catch (const std::exception& failure) {
            problems.push_back(failure.what());
        }
        if (problems.empty()) {
            ++passed;
            std::printf("PASS  %s\n", name.c_str());
        } else {
            ++failed;
            std::printf("FAIL  %s\n", name.c_str());
            for (const auto& problem : problems) std::printf("      %s\n", problem.c_str());
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
