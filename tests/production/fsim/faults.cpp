// ============================================================================
// faults.cpp      Stuck-at faults on cell pins
// ============================================================================

#include "faults.h"

#include "common.h"

#include <sstream>
#include <unordered_map>

Universe fault_universe(const Design& design) {
    Universe universe;
    for (size_t i = 0; i < design.instances.size(); ++i) {
        const CellInstance& instance = design.instances[i];
        if (!instance.in_universe) continue;
        ++universe.cells;
        for (size_t p = 0; p < instance.pins.size(); ++p) {
            ++universe.pins;
            for (int stuck = 0; stuck < 2; ++stuck) {
                universe.faults.push_back({static_cast<int>(i), static_cast<int>(p), stuck,
                                           instance.name + "/" + instance.pins[p].pin + (stuck ? " sa1" : " sa0")});
            }
        }
    }
    return universe;
}

std::vector<Fault> read_fault_list(const Design& design, const std::string& path) {
    std::unordered_map<std::string, int> instance_index;
    for (size_t i = 0; i < design.instances.size(); ++i) {
        if (design.instances[i].in_universe) instance_index.emplace(design.instances[i].name, static_cast<int>(i));
    }
    std::vector<Fault> faults;
    std::istringstream stream(read_file(path));
    std::string line;
    int number = 0;
    while (std::getline(stream, line)) {
        ++number;
        std::string where = path + ":" + std::to_string(number);
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        auto words = split_words(line);
        if (words.empty()) continue;
        if (words.size() != 2 || (words[1] != "sa0" && words[1] != "sa1")) {
            fail(where + ": expected 'INSTANCE/PIN sa0|sa1'");
        }
        auto slash = words[0].rfind('/');
        if (slash == std::string::npos) fail(where + ": no pin in " + words[0]);
        auto found = instance_index.find(words[0].substr(0, slash));
        if (found == instance_index.end()) fail(where + ": no cell instance " + words[0].substr(0, slash));
        std::string pin = words[0].substr(slash + 1);
        const CellInstance& instance = design.instances[found->second];
        int pin_index = -1;
        for (size_t p = 0; p < instance.pins.size(); ++p) {
            if (instance.pins[p].pin == pin) pin_index = static_cast<int>(p);
        }
        if (pin_index < 0) fail(where + ": " + instance.cell + " " + instance.name + " has no connected pin " + pin);
        faults.push_back({found->second, pin_index, words[1] == "sa1", words[0] + " " + words[1]});
    }
    if (faults.empty()) fail(path + ": no faults");
    return faults;
}

// Hierarchy prefix of the instance name, "top" for cells of the top level
std::string fault_module(const std::string& instance) {
    int depth = 0;
    size_t cut = std::string::npos;
    for (size_t i = 0; i < instance.size(); ++i) {
        if (instance[i] == '[') ++depth;
        else if (instance[i] == ']') --depth;
        else if (instance[i] == '.' && depth == 0) cut = i;
    }
    return cut == std::string::npos ? "top" : instance.substr(0, cut);
}
