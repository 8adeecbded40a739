// ============================================================================
// liberty.cpp      Cell functions read from Liberty
// ============================================================================

#include "liberty.h"

#include "common.h"

#include <cctype>
#include <memory>

namespace {

// ----------------------------------------------------------------------------
// Generic group tree
// ----------------------------------------------------------------------------

struct Group {
    std::string                          type;
    std::vector<std::string>             arguments;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<std::unique_ptr<Group>>  children;

    std::string attribute(const std::string& name) const {
        for (const auto& [key, value] : attributes) {
            if (key == name) return value;
        }
        return "";
    }
};

class Parser {
public:
    Parser(const std::string& text, const std::string& path) : text_(text), path_(path) {}

    std::unique_ptr<Group> library() {
        skip_space();
        auto top = std::make_unique<Group>();
        top->type = word();
        if (top->type != "library") error("no library group");
        top->arguments = arguments();
        expect('{');
        body(*top);
        return top;
    }

private:
    const std::string& text_;
    std::string        path_;
    size_t             position_ = 0;
    int                line_ = 1;

    [[noreturn]] void error(const std::string& message) {
        fail(path_ + ":" + std::to_string(line_) + ": " + message);
    }

    void skip_space() {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (c == '\n') {
                ++line_;
                ++position_;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                ++position_;
            } else if (c == '\\' && position_ + 1 < text_.size() &&
                       (text_[position_ + 1] == '\n' || text_[position_ + 1] == '\r')) {
                ++position_;
            } else if (text_.compare(position_, 2, "/*") == 0) {
                size_t end = text_.find("*/", position_ + 2);
                if (end == std::string::npos) error("unterminated comment");
                for (size_t i = position_; i < end; ++i) line_ += text_[i] == '\n';
                position_ = end + 2;
            } else if (text_.compare(position_, 2, "//") == 0) {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
            } else {
                break;
            }
        }
    }

    bool at(char c) {
        skip_space();
        return position_ < text_.size() && text_[position_] == c;
    }

    void expect(char c) {
        if (!at(c)) error(std::string("expected '") + c + "'");
        ++position_;
    }

    std::string quoted() {
        std::string value;
        ++position_;
        while (position_ < text_.size() && text_[position_] != '"') {
            char c = text_[position_++];
            if (c == '\\' && position_ < text_.size() &&
                (text_[position_] == '\n' || text_[position_] == '\r')) {
                continue;
            }
            if (c == '\n') ++line_;
            value += c;
        }
        if (position_ >= text_.size()) error("unterminated string");
        ++position_;
        return value;
    }

    std::string word() {
        skip_space();
        if (position_ >= text_.size()) error("unexpected end of file");
        if (text_[position_] == '"') return quoted();
        size_t start = position_;
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (std::isspace(static_cast<unsigned char>(c)) || c == '(' || c == ')' || c == '{' ||
                c == '}' || c == ';' || c == ',' || c == ':' || c == '"') {
                break;
            }
            ++position_;
        }
        if (start == position_) error(std::string("unexpected '") + text_[position_] + "'");
        return text_.substr(start, position_ - start);
    }

    std::vector<std::string> arguments() {
        std::vector<std::string> values;
        expect('(');
        while (!at(')')) {
            values.push_back(word());
            if (at(',')) ++position_;
        }
        ++position_;
        return values;
    }

    void body(Group& group) {
        while (!at('}')) {
            std::string name = word();
            if (at(':')) {
                ++position_;
                std::string value = word();
                // Unquoted values may run on with operators, as in "A + B"
                while (!at(';') && !at('}')) {
                    if (position_ >= text_.size()) error("unterminated attribute " + name);
                    value += " " + word();
                }
                if (at(';')) ++position_;
                group.attributes.emplace_back(name, value);
            } else if (at('(')) {
                auto values = arguments();
                if (at('{')) {
                    ++position_;
                    auto child = std::make_unique<Group>();
                    child->type = name;
                    child->arguments = values;
                    body(*child);
                    group.children.push_back(std::move(child));
                } else {
                    if (at(';')) ++position_;
                    std::string joined;
                    for (const auto& value : values) joined += (joined.empty() ? "" : ",") + value;
                    group.attributes.emplace_back(name, joined);
                }
            } else {
                error("unexpected text after '" + name + "'");
            }
        }
        ++position_;
    }
};

Direction direction_of(const std::string& text, const std::string& where) {
    if (text == "input") return Direction::Input;
    if (text == "output") return Direction::Output;
    if (text == "internal") return Direction::Internal;
    if (text == "inout") return Direction::Inout;
    fail(where + ": unknown direction '" + text + "'");
}

}  // namespace

// ----------------------------------------------------------------------------
// Cells
// ----------------------------------------------------------------------------

const LibertyPin* LibertyCell::pin(const std::string& pin_name) const {
    for (const auto& candidate : pins) {
        if (candidate.name == pin_name) return &candidate;
    }
    return nullptr;
}

bool LibertyCell::has_logic() const {
    for (const auto& candidate : pins) {
        if (candidate.direction == Direction::Output && !candidate.function.empty()) return true;
    }
    return false;
}

void Liberty::read(const std::string& path) {
    std::string text = read_file(path);
    Parser parser(text, path);
    auto top = parser.library();
    std::string library = top->arguments.empty() ? path : top->arguments[0];

    for (const auto& group : top->children) {
        if (group->type != "cell" || group->arguments.empty()) continue;
        LibertyCell cell;
        cell.name = group->arguments[0];
        cell.library = library;
        cell.pad = group->attribute("pad_cell") == "true";
        std::string where = path + ": cell " + cell.name;

        for (const auto& child : group->children) {
            if (child->type == "pin") {
                for (const auto& name : child->arguments) {
                    LibertyPin pin;
                    pin.name = name;
                    pin.direction = direction_of(child->attribute("direction"), where);
                    pin.function = child->attribute("function");
                    if (pin.function.empty()) pin.function = child->attribute("state_function");
                    pin.three_state = child->attribute("three_state");
                    cell.pins.push_back(pin);
                }
            } else if (child->type == "bus") {
                fail(where + ": bus pins are not supported");
            } else if (child->type == "ff" || child->type == "latch") {
                LibertyState state;
                state.latch = child->type == "latch";
                if (child->arguments.size() != 2) fail(where + ": ff or latch group needs two names");
                state.state_name = child->arguments[0];
                state.inverse_name = child->arguments[1];
                state.clocked_on = child->attribute("clocked_on");
                state.next_state = child->attribute("next_state");
                state.enable = child->attribute("enable");
                state.data_in = child->attribute("data_in");
                state.clear = child->attribute("clear");
                state.preset = child->attribute("preset");
                cell.states.push_back(state);
            } else if (child->type == "statetable") {
                cell.has_statetable = true;
                for (const auto& argument : child->arguments) {
                    cell.statetable_inputs += (cell.statetable_inputs.empty() ? "" : "|") + argument;
                }
                cell.statetable_table = child->attribute("table");
            } else if (child->type == "ff_bank" || child->type == "latch_bank") {
                fail(where + ": " + child->type + " is not supported");
            }
        }
        cells_[cell.name] = std::move(cell);
    }
}

const LibertyCell* Liberty::cell(const std::string& name) const {
    auto found = cells_.find(name);
    return found == cells_.end() ? nullptr : &found->second;
}
