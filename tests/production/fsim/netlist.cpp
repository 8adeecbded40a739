// ============================================================================
// netlist.cpp      Flat structural Verilog reader
// ============================================================================

#include "netlist.h"

#include "common.h"

#include <cctype>
#include <map>

namespace {

struct Token {
    enum Kind { Name, Escaped, Number, Symbol, End } kind;
    std::string text;
    int         line;
};

class Lexer {
public:
    Lexer(const std::string& text, const std::string& path) : text_(text), path_(path) {}

    Token next() {
        skip();
        Token token{Token::End, "", line_};
        if (position_ >= text_.size()) return token;
        char c = text_[position_];
        size_t start = position_;
        if (c == '\\') {
            ++position_;
            while (position_ < text_.size() && !std::isspace(static_cast<unsigned char>(text_[position_]))) {
                ++position_;
            }
            token.kind = Token::Escaped;
            token.text = text_.substr(start + 1, position_ - start - 1);
        } else if (std::isalpha(static_cast<unsigned char>(c)) || c == '_') {
            while (position_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '_' ||
                    text_[position_] == '$')) {
                ++position_;
            }
            token.kind = Token::Name;
            token.text = text_.substr(start, position_ - start);
        } else if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            while (position_ < text_.size() &&
                   (std::isalnum(static_cast<unsigned char>(text_[position_])) || text_[position_] == '\'' ||
                    text_[position_] == '_')) {
                ++position_;
            }
            token.kind = Token::Number;
            token.text = text_.substr(start, position_ - start);
        } else {
            ++position_;
            token.kind = Token::Symbol;
            token.text = std::string(1, c);
        }
        return token;
    }

    [[noreturn]] void error(int line, const std::string& message) const {
        fail(path_ + ":" + std::to_string(line) + ": " + message);
    }

private:
    const std::string& text_;
    std::string        path_;
    size_t             position_ = 0;
    int                line_ = 1;

    void skip() {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (c == '\n') {
                ++line_;
                ++position_;
            } else if (std::isspace(static_cast<unsigned char>(c))) {
                ++position_;
            } else if (text_.compare(position_, 2, "//") == 0) {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
            } else if (text_.compare(position_, 2, "/*") == 0 || text_.compare(position_, 2, "(*") == 0) {
                std::string close = text_[position_] == '/' ? "*/" : "*)";
                size_t end = text_.find(close, position_ + 2);
                if (end == std::string::npos) error(line_, "unterminated comment or attribute");
                for (size_t i = position_; i < end; ++i) line_ += text_[i] == '\n';
                position_ = end + 2;
            } else {
                break;
            }
        }
    }
};

struct Range {
    int msb;
    int lsb;
};

class NetlistParser {
public:
    NetlistParser(Netlist& netlist, const std::string& text, const std::string& path)
        : netlist_(netlist), lexer_(text, path) {
        advance();
    }

    void parse() {
        if (!accept_name("module")) error("expected module");
        netlist_.module = take_identifier();
        std::vector<std::string> header;
        if (accept_symbol("(")) {
            while (!accept_symbol(")")) {
                if (token_.kind == Token::Name && (token_.text == "input" || token_.text == "output")) {
                    error("ANSI port declarations are not supported");
                }
                header.push_back(take_identifier());
                accept_symbol(",");
            }
        }
        expect_symbol(";");

        while (!accept_name("endmodule")) {
            if (token_.kind == Token::End) error("missing endmodule");
            if (token_.kind == Token::Name &&
                (token_.text == "input" || token_.text == "output" || token_.text == "inout" ||
                 token_.text == "wire" || token_.text == "tri" || token_.text == "supply0" ||
                 token_.text == "supply1")) {
                declaration();
            } else if (accept_name("assign")) {
                assignment();
            } else if (token_.kind == Token::Name || token_.kind == Token::Escaped) {
                instance();
            } else {
                error("unexpected '" + token_.text + "'");
            }
        }
        if (token_.kind != Token::End) error("only one module is supported");

        for (const auto& name : header) {
            auto found = directions_.find(name);
            if (found == directions_.end()) error("port " + name + " has no direction");
            auto range = ranges_.find(name);
            if (range == ranges_.end()) {
                add_port(name, found->second);
            } else {
                int step = range->second.msb >= range->second.lsb ? -1 : 1;
                for (int bit = range->second.msb;; bit += step) {
                    add_port(name + "[" + std::to_string(bit) + "]", found->second);
                    if (bit == range->second.lsb) break;
                }
            }
        }
        resolve_aliases();
    }

private:
    Netlist&                            netlist_;
    Lexer                               lexer_;
    Token                               token_;
    std::map<std::string, Range>        ranges_;
    std::map<std::string, std::string>  directions_;
    std::vector<std::pair<int, int>>    aliases_;

    [[noreturn]] void error(const std::string& message) { lexer_.error(token_.line, message); }

    void advance() { token_ = lexer_.next(); }

    bool accept_name(const char* text) {
        if (token_.kind == Token::Name && token_.text == text) {
            advance();
            return true;
        }
        return false;
    }

    bool accept_symbol(const char* text) {
        if (token_.kind == Token::Symbol && token_.text == text) {
            advance();
            return true;
        }
        return false;
    }

    void expect_symbol(const char* text) {
        if (!accept_symbol(text)) error(std::string("expected '") + text + "' before '" + token_.text + "'");
    }

    std::string take_identifier() {
        if (token_.kind != Token::Name && token_.kind != Token::Escaped) error("expected a name");
        std::string text = token_.text;
        advance();
        return text;
    }

    int take_integer() {
        if (token_.kind != Token::Number) error("expected a number");
        int value = static_cast<int>(parse_integer(token_.text, "netlist"));
        advance();
        return value;
    }

    void add_port(const std::string& name, const std::string& direction) {
        if (direction == "inout") error("inout port " + name + " is not supported");
        netlist_.ports.push_back({name, direction == "input", netlist_.net(name)});
    }

    void declaration() {
        std::string kind = token_.text;
        advance();
        bool has_range = false;
        Range range{0, 0};
        if (accept_symbol("[")) {
            range.msb = take_integer();
            expect_symbol(":");
            range.lsb = take_integer();
            expect_symbol("]");
            has_range = true;
        }
        while (true) {
            std::string name = take_identifier();
            if (has_range) ranges_[name] = range;
            if (kind == "input" || kind == "output" || kind == "inout") directions_[name] = kind;
            if (!accept_symbol(",")) break;
        }
        expect_symbol(";");
    }

    std::vector<int> constant(const std::string& text) {
        auto tick = text.find('\'');
        if (tick == std::string::npos) error("unsized constant " + text + " is not supported");
        int width = static_cast<int>(parse_integer(text.substr(0, tick), "netlist constant"));
        if (tick + 2 > text.size() || (text[tick + 1] != 'b' && text[tick + 1] != 'B')) {
            error("only binary constants are supported: " + text);
        }
        std::string digits = text.substr(tick + 2);
        std::vector<int> nets;
        for (char digit : digits) {
            if (digit == '_') continue;
            if (digit == '0') nets.push_back(NET_ZERO);
            else if (digit == '1') nets.push_back(NET_ONE);
            else if (digit == 'x' || digit == 'X' || digit == 'z' || digit == 'Z') nets.push_back(NET_FLOATING);
            else error("bad constant " + text);
        }
        while (static_cast<int>(nets.size()) < width) nets.insert(nets.begin(), NET_ZERO);
        if (static_cast<int>(nets.size()) > width) nets.erase(nets.begin(), nets.end() - width);
        return nets;
    }

    std::vector<int> expression() {
        std::vector<int> nets;
        if (accept_symbol("{")) {
            while (true) {
                auto part = expression();
                nets.insert(nets.end(), part.begin(), part.end());
                if (!accept_symbol(",")) break;
            }
            expect_symbol("}");
            return nets;
        }
        if (token_.kind == Token::Number) {
            std::string text = token_.text;
            advance();
            return constant(text);
        }
        bool escaped = token_.kind == Token::Escaped;
        std::string name = take_identifier();
        if (accept_symbol("[")) {
            int high = take_integer();
            int low = high;
            if (accept_symbol(":")) low = take_integer();
            expect_symbol("]");
            int step = high >= low ? -1 : 1;
            for (int bit = high;; bit += step) {
                nets.push_back(netlist_.net(name + "[" + std::to_string(bit) + "]"));
                if (bit == low) break;
            }
            return nets;
        }
        auto range = ranges_.find(name);
        if (!escaped && range != ranges_.end()) {
            int step = range->second.msb >= range->second.lsb ? -1 : 1;
            for (int bit = range->second.msb;; bit += step) {
                nets.push_back(netlist_.net(name + "[" + std::to_string(bit) + "]"));
                if (bit == range->second.lsb) break;
            }
            return nets;
        }
        nets.push_back(netlist_.net(name));
        return nets;
    }

    void assignment() {
        auto left = expression();
        expect_symbol("=");
        auto right = expression();
        expect_symbol(";");
        if (left.size() != right.size()) error("assign with different widths");
        for (size_t i = 0; i < left.size(); ++i) aliases_.emplace_back(left[i], right[i]);
    }

    void instance() {
        Instance instance;
        instance.cell = take_identifier();
        if (accept_symbol("#")) error("parameters on instances are not supported");
        instance.name = take_identifier();
        expect_symbol("(");
        while (!accept_symbol(")")) {
            expect_symbol(".");
            Connection connection;
            connection.pin = take_identifier();
            expect_symbol("(");
            if (!accept_symbol(")")) {
                connection.nets = expression();
                expect_symbol(")");
            }
            instance.connections.push_back(std::move(connection));
            accept_symbol(",");
        }
        expect_symbol(";");
        netlist_.instances.push_back(std::move(instance));
    }

    // Assigned nets are merged into the driving side
    void resolve_aliases() {
        if (aliases_.empty()) return;
        std::vector<int> parent(netlist_.net_names.size());
        for (size_t i = 0; i < parent.size(); ++i) parent[i] = static_cast<int>(i);
        auto root = [&](int net) {
            while (parent[net] != net) net = parent[net] = parent[parent[net]];
            return net;
        };
        for (auto [left, right] : aliases_) {
            int a = root(left);
            int b = root(right);
            if (a == b) continue;
            if (a < FIXED_NETS && b < FIXED_NETS) error("assign joins two constants");
            if (a < FIXED_NETS) parent[b] = a;
            else parent[a] = b;
        }
        for (auto& port : netlist_.ports) port.net = root(port.net);
        for (auto& instance : netlist_.instances) {
            for (auto& connection : instance.connections) {
                for (auto& net : connection.nets) {
                    if (net >= 0) net = root(net);
                }
            }
        }
    }
};

}  // namespace

int Netlist::net(const std::string& name) {
    auto found = net_index.find(name);
    if (found != net_index.end()) return found->second;
    int index = static_cast<int>(net_names.size());
    net_names.push_back(name);
    net_index.emplace(name, index);
    return index;
}

void Netlist::read(const std::string& path) {
    net_names = {"1'b0", "1'b1", "1'bz"};
    net_index.clear();
    for (int i = 0; i < FIXED_NETS; ++i) net_index.emplace(net_names[i], i);
    std::string text = read_file(path);
    NetlistParser parser(*this, text, path);
    parser.parse();
}
