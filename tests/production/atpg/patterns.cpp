// ============================================================================
// patterns.cpp      Pattern file between generator and program writer
// ============================================================================

#include "patterns.h"

#include "common.h"

#include <fstream>
#include <map>
#include <sstream>

void write_patterns(const std::string& path, const Model& model, const std::vector<Pattern>& patterns) {
    std::ofstream stream(path);
    if (!stream) fail("cannot write " + path);
    const Chains& chains = model.chains;
    stream << "atpg-patterns 1\n";
    stream << "chains " << chains.cells.size();
    for (const auto& chain : chains.cells) stream << ' ' << chain.size();
    stream << '\n';
    for (const Pattern& pattern : patterns) {
        std::string broken = model.pinned_broken(pattern.level);
        if (!broken.empty()) fail("pattern " + std::to_string(pattern.number) + " is not written: " + broken);
        stream << "pattern " << pattern.number << " captures 1 targets " << pattern.targets << '\n';
        for (size_t c = 0; c < chains.cells.size(); ++c) {
            std::string bits;
            for (const ChainCell& cell : chains.cells[c]) {
                if (cell.lockup) {
                    bits += '-';
                    continue;
                }
                bits += static_cast<char>('0' + pattern.level[model.load_variable[chains.element_flop[cell.element]]]);
            }
            stream << "load " << c << ' ' << bits << '\n';
        }
        for (int cycle = 1; cycle <= 2; ++cycle) {
            stream << "inputs " << cycle;
            for (size_t i = 0; i < model.conditions.free.size(); ++i) {
                stream << ' ' << model.conditions.free[i].first << '='
                       << static_cast<int>(pattern.level[model.input_variable[cycle - 1][i]]);
            }
            stream << '\n';
        }
        stream << "end\n";
    }
    if (!stream) fail("cannot write " + path);
}

std::vector<Pattern> read_patterns(const std::string& path, const Model& model) {
    const Chains& chains = model.chains;
    std::map<std::string, int> input_index;
    for (size_t i = 0; i < model.conditions.free.size(); ++i) input_index[model.conditions.free[i].first] = static_cast<int>(i);

    std::istringstream stream(read_file(path));
    std::vector<Pattern> patterns;
    std::string line;
    int number = 0;
    bool header = false;
    bool open = false;
    std::vector<char> loaded, driven;
    auto where = [&] { return path + ":" + std::to_string(number); };
    while (std::getline(stream, line)) {
        ++number;
        auto hash = line.find('#');
        if (hash != std::string::npos) line.resize(hash);
        auto words = split_words(line);
        if (words.empty()) continue;
        if (!header) {
            if (words != std::vector<std::string>{"atpg-patterns", "1"}) fail(where() + ": not an atpg-patterns 1 file");
            header = true;
            continue;
        }
        if (words[0] == "chains") {
            if (words.size() != chains.cells.size() + 2 ||
                parse_integer(words[1], where()) != static_cast<long>(chains.cells.size())) {
                fail(where() + ": chain count differs from the chain description");
            }
            for (size_t c = 0; c < chains.cells.size(); ++c) {
                if (parse_integer(words[c + 2], where()) != static_cast<long>(chains.cells[c].size())) {
                    fail(where() + ": chain " + std::to_string(c) + " length differs from the chain description");
                }
            }
            continue;
        }
        if (words[0] == "pattern") {
            if (open || words.size() != 6 || words[2] != "captures" || words[4] != "targets") {
                fail(where() + ": unparsed pattern line");
            }
            if (parse_integer(words[3], where()) != 1) fail(where() + ": only single-capture patterns are read here");
            Pattern pattern;
            pattern.number = static_cast<int>(parse_integer(words[1], where()));
            pattern.targets = static_cast<int>(parse_integer(words[5], where()));
            pattern.level.assign(model.free.size(), 2);
            patterns.push_back(std::move(pattern));
            loaded.assign(chains.cells.size(), 0);
            driven.assign(2, 0);
            open = true;
            continue;
        }
        if (!open) fail(where() + ": record outside a pattern");
        Pattern& pattern = patterns.back();
        if (words[0] == "load" && words.size() == 3) {
            long chain = parse_integer(words[1], where());
            if (chain < 0 || chain >= static_cast<long>(chains.cells.size()) || loaded[chain]) fail(where() + ": bad chain");
            const auto& cells = chains.cells[chain];
            if (words[2].size() != cells.size()) fail(where() + ": load length differs from the chain");
            for (size_t p = 0; p < cells.size(); ++p) {
                char c = words[2][p];
                if (cells[p].lockup) {
                    if (c != '-') fail(where() + ": a lockup latch needs '-'");
                    continue;
                }
                if (c != '0' && c != '1') fail(where() + ": a flop needs 0 or 1");
                pattern.level[model.load_variable[chains.element_flop[cells[p].element]]] = static_cast<int8_t>(c - '0');
            }
            loaded[chain] = 1;
        } else if (words[0] == "inputs" && words.size() == model.conditions.free.size() + 2) {
            long cycle = parse_integer(words[1], where());
            if (cycle < 1 || cycle > 2 || driven[cycle - 1]) fail(where() + ": bad capture cycle");
            std::vector<char> given(model.conditions.free.size(), 0);
            for (size_t k = 2; k < words.size(); ++k) {
                auto equal = words[k].find('=');
                auto found = equal == std::string::npos ? input_index.end() : input_index.find(words[k].substr(0, equal));
                if (found == input_index.end() || given[found->second]) fail(where() + ": bad input " + words[k]);
                std::string value = words[k].substr(equal + 1);
                if (value != "0" && value != "1") fail(where() + ": bad level in " + words[k]);
                given[found->second] = 1;
                pattern.level[model.input_variable[cycle - 1][found->second]] = static_cast<int8_t>(value[0] - '0');
            }
            driven[cycle - 1] = 1;
        } else if (words[0] == "end" && words.size() == 1) {
            for (char done : loaded) {
                if (!done) fail(where() + ": a chain has no load line");
            }
            if (!driven[0] || !driven[1]) fail(where() + ": inputs missing for a capture cycle");
            open = false;
        } else {
            fail(where() + ": unparsed line");
        }
    }
    if (open) fail(path + ": last pattern has no end");
    if (!header) fail(path + ": empty");
    return patterns;
}

Block make_block(const Model& model, const std::vector<Pattern>& patterns, size_t first) {
    Block block;
    block.free.assign(model.free.size(), Lanes{0, 0});
    for (int lane = 0; lane < LANES && first + lane < patterns.size(); ++lane) {
        const Pattern& pattern = patterns[first + lane];
        uint64_t bit = uint64_t(1) << lane;
        for (size_t v = 0; v < model.free.size(); ++v) {
            int8_t level = pattern.level[v];
            if (level == 0) block.free[v].zero |= bit;
            else if (level == 1) block.free[v].one |= bit;
        }
        block.used |= bit;
    }
    return block;
}

Xorshift64Star::Xorshift64Star(uint64_t seed) : state_(seed) {
    if (seed == 0) fail("xorshift64* needs a nonzero seed");
}

uint64_t Xorshift64Star::next() {
    uint64_t x = state_;
    x ^= x >> 12;
    x ^= x << 25;
    x ^= x >> 27;
    state_ = x;
    return x * 0x2545F4914F6CDD1Dull;
}
