// ============================================================================
// program.cpp      Tester program in the pvec format
// ============================================================================

#include "program.h"

#include "common.h"

#include <algorithm>
#include <cmath>
#include <fstream>
#include <map>
#include <sstream>

namespace {

std::string strip_comment(const std::string& line) {
    auto hash = line.find('#');
    return hash == std::string::npos ? line : line.substr(0, hash);
}

struct TimingDraft {
    std::string         name;
    double              period = 0;
    std::vector<int>    pulse;      // per input: 1 for return-to-zero
    std::vector<double> at, rise, fall;
    std::vector<char>   named;
    double              strobe = -1;
};

bool same_time(double a, double b) { return std::fabs(a - b) < 1e-9; }

TimingSet compile_timing(const TimingDraft& draft, const std::vector<std::string>& inputs, const std::string& where) {
    TimingSet timing;
    timing.name = draft.name;
    timing.period = draft.period;
    if (draft.strobe < 0) fail(where + ": timing " + draft.name + " has no strobe");
    if (draft.strobe >= draft.period) fail(where + ": strobe of " + draft.name + " is not inside the period");

    std::vector<double> change_times;
    std::vector<double> edge_times;
    for (size_t i = 0; i < inputs.size(); ++i) {
        if (draft.pulse[i]) {
            edge_times.push_back(draft.rise[i]);
            edge_times.push_back(draft.fall[i]);
            change_times.push_back(draft.rise[i]);
            change_times.push_back(draft.fall[i]);
        } else {
            change_times.push_back(draft.at[i]);
        }
    }
    for (size_t i = 0; i < inputs.size(); ++i) {
        if (draft.pulse[i]) continue;
        for (double edge : edge_times) {
            if (same_time(edge, draft.at[i])) {
                fail(where + ": timing " + draft.name + ": " + inputs[i] + " changes at a pulse edge");
            }
        }
    }
    for (double time : change_times) {
        if (same_time(time, draft.strobe)) fail(where + ": timing " + draft.name + ": strobe at an input change");
    }

    auto point_at = [&](double time) -> TimePoint& {
        for (auto& point : timing.points) {
            if (same_time(point.time, time)) return point;
        }
        timing.points.push_back({time, {}, false});
        return timing.points.back();
    };
    for (size_t i = 0; i < inputs.size(); ++i) {
        int input = static_cast<int>(i);
        if (draft.pulse[i]) {
            point_at(0.0).actions.push_back({InputAction::Low, input});
            point_at(draft.rise[i]).actions.push_back({InputAction::PulseHigh, input});
            point_at(draft.fall[i]).actions.push_back({InputAction::Low, input});
        } else {
            point_at(draft.at[i]).actions.push_back({InputAction::Drive, input});
        }
    }
    point_at(draft.strobe).strobe = true;
    std::sort(timing.points.begin(), timing.points.end(),
              [](const TimePoint& a, const TimePoint& b) { return a.time < b.time; });
    return timing;
}

}  // namespace

void TesterProgram::read(const std::string& file) {
    path = file;
    std::istringstream stream(read_file(file));
    std::string line;
    int number = 0;
    bool have_header = false;
    bool in_signals = false;
    bool in_timing = false;
    TimingDraft draft;
    int pattern = -1;
    std::map<std::string, int> timing_index;

    while (std::getline(stream, line)) {
        ++number;
        if (!line.empty() && line.back() == '\r') line.pop_back();
        lines.push_back(line);
        std::string where = file + ":" + std::to_string(number);
        auto words = split_words(strip_comment(line));
        if (words.empty()) continue;
        const std::string& key = words[0];

        if (!have_header) {
            if (words.size() != 2 || key != "pvec" || words[1] != "1") fail(where + ": expected 'pvec 1'");
            have_header = true;
            continue;
        }

        if (in_signals) {
            if (key == "end") {
                in_signals = false;
                if (inputs.empty() || outputs.empty()) fail(where + ": signals need inputs and outputs");
            } else if (key == "input") {
                inputs.insert(inputs.end(), words.begin() + 1, words.end());
            } else if (key == "output") {
                outputs.insert(outputs.end(), words.begin() + 1, words.end());
            } else {
                fail(where + ": unexpected '" + key + "' in signals");
            }
            continue;
        }

        if (in_timing) {
            auto find_input = [&](const std::string& name) {
                auto found = std::find(inputs.begin(), inputs.end(), name);
                if (found == inputs.end()) fail(where + ": " + name + " is not an input");
                return static_cast<size_t>(found - inputs.begin());
            };
            if (key == "end") {
                in_timing = false;
                timing_index[draft.name] = static_cast<int>(timings.size());
                timings.push_back(compile_timing(draft, inputs, where));
            } else if (key == "pulse") {
                if (words.size() < 4) fail(where + ": pulse needs signals, rise and fall");
                double rise = parse_number(words[words.size() - 2], where);
                double fall = parse_number(words.back(), where);
                if (!(0 < rise && rise < fall && fall < draft.period)) fail(where + ": pulse times out of order");
                for (size_t i = 1; i + 2 < words.size(); ++i) {
                    size_t input = find_input(words[i]);
                    if (draft.named[input]) fail(where + ": " + words[i] + " has two timings");
                    draft.named[input] = 1;
                    draft.pulse[input] = 1;
                    draft.rise[input] = rise;
                    draft.fall[input] = fall;
                }
            } else if (key == "nrz") {
                if (words.size() < 3) fail(where + ": nrz needs signals and a time");
                double at = parse_number(words.back(), where);
                if (!(0 <= at && at < draft.period)) fail(where + ": nrz time outside the period");
                for (size_t i = 1; i + 1 < words.size(); ++i) {
                    size_t input = find_input(words[i]);
                    if (draft.named[input]) fail(where + ": " + words[i] + " has two timings");
                    draft.named[input] = 1;
                    draft.at[input] = at;
                }
            } else if (key == "strobe") {
                if (words.size() != 2) fail(where + ": strobe needs one time");
                draft.strobe = parse_number(words[1], where);
                if (draft.strobe < 0) fail(where + ": negative strobe time");
            } else {
                fail(where + ": unexpected '" + key + "' in timing");
            }
            continue;
        }

        if (key == "signals") {
            if (!inputs.empty()) fail(where + ": second signals block");
            in_signals = true;
        } else if (key == "timing") {
            if (inputs.empty()) fail(where + ": timing before signals");
            if (words.size() != 3) fail(where + ": timing needs a name and a period");
            if (timing_index.count(words[1])) fail(where + ": timing " + words[1] + " defined twice");
            draft = TimingDraft();
            draft.name = words[1];
            draft.period = parse_number(words[2], where);
            if (draft.period <= 0) fail(where + ": period must be positive");
            draft.pulse.assign(inputs.size(), 0);
            draft.at.assign(inputs.size(), 0.0);
            draft.rise.assign(inputs.size(), 0.0);
            draft.fall.assign(inputs.size(), 0.0);
            draft.named.assign(inputs.size(), 0);
            in_timing = true;
        } else if (key == "segment") {
            if (words.size() < 2 || words.size() > 3) fail(where + ": segment needs a name and an optional mode");
            Segment segment;
            segment.name = words[1];
            if (words.size() == 3) {
                if (words[2] == "standin") segment.standin = true;
                else if (words[2] != "model") fail(where + ": segment mode must be standin or model");
            }
            segment.first_cycle = static_cast<int>(cycles.size());
            if (!segments.empty()) segments.back().end_cycle = segment.first_cycle;
            segments.push_back(segment);
        } else if (key == "pattern") {
            if (words.size() != 2) fail(where + ": pattern needs a number");
            pattern = static_cast<int>(parse_integer(words[1], where));
        } else if (key == "V" || key == "R") {
            size_t base = key == "R" ? 2 : 1;
            if (words.size() != base + 3) fail(where + ": " + key + " line needs " + (key == "R" ? "a count, " : "") +
                                               "a timing, drives and expects");
            int repeat = 1;
            if (key == "R") {
                repeat = static_cast<int>(parse_integer(words[1], where));
                if (repeat < 1) fail(where + ": repeat count must be positive");
            }
            auto timing = timing_index.find(words[base]);
            if (timing == timing_index.end()) fail(where + ": unknown timing " + words[base]);
            const std::string& drive = words[base + 1];
            const std::string& expect = words[base + 2];
            if (drive.size() != inputs.size()) fail(where + ": drive count differs from the inputs");
            if (expect.size() != outputs.size()) fail(where + ": expect count differs from the outputs");
            for (char c : drive) {
                if (c != '0' && c != '1') fail(where + ": drive character must be 0 or 1");
            }
            for (char c : expect) {
                if (c != 'S' && c != 'L' && c != 'H' && c != 'X') fail(where + ": expect character must be S, L, H or X");
                if (key == "R" && c != 'X') fail(where + ": R lines may only expect X");
            }
            if (segments.empty()) {
                Segment segment;
                segment.name = "program";
                segments.push_back(segment);
            }
            Cycle cycle{timing->second, static_cast<int>(lines.size()) - 1,
                        static_cast<uint32_t>(drive_text.size()), static_cast<uint32_t>(expect_text.size()),
                        repeat, static_cast<int>(segments.size()) - 1, pattern};
            drive_text += drive;
            expect_text += expect;
            cycles.push_back(cycle);
        } else {
            fail(where + ": unexpected '" + key + "'");
        }
    }
    if (!have_header) fail(file + ": empty program");
    if (in_signals || in_timing) fail(file + ": unterminated block at end of file");
    if (cycles.empty()) fail(file + ": no cycles");
    segments.back().end_cycle = static_cast<int>(cycles.size());
}

long TesterProgram::tester_cycles() const {
    long count = 0;
    for (const auto& cycle : cycles) count += cycle.repeat;
    return count;
}

void TesterProgram::write(const std::string& file, const std::string& header) const {
    std::ofstream stream(file);
    if (!stream) fail("cannot write " + file);
    std::vector<int> cycle_of_line(lines.size(), -1);
    for (size_t c = 0; c < cycles.size(); ++c) cycle_of_line[cycles[c].line] = static_cast<int>(c);
    bool header_written = false;
    for (size_t l = 0; l < lines.size(); ++l) {
        int c = cycle_of_line[l];
        if (c < 0 || cycles[c].repeat != 1) {
            stream << lines[l] << '\n';
        } else {
            const Cycle& cycle = cycles[c];
            std::string comment;
            auto hash = lines[l].find('#');
            if (hash != std::string::npos) comment = " " + lines[l].substr(hash);
            stream << "V " << timings[cycle.timing].name << ' ' << std::string(drives(cycle), inputs.size()) << ' '
                   << std::string(expects(cycle), outputs.size()) << comment << '\n';
        }
        auto words = split_words(strip_comment(lines[l]));
        if (!header_written && !words.empty() && words[0] == "pvec") {
            stream << header;
            header_written = true;
        }
    }
    if (!stream) fail("cannot write " + file);
}
