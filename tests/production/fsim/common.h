// ============================================================================
// common.h      Errors, text helpers and timing
// ============================================================================

#pragma once

#include <chrono>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <vector>

struct Failure : std::runtime_error {
    explicit Failure(const std::string& message) : std::runtime_error(message) {}
};

[[noreturn]] inline void fail(const std::string& message) { throw Failure(message); }

std::string read_file(const std::string& path);
std::vector<std::string> split_words(const std::string& line);
std::vector<std::string> split_on(const std::string& text, char separator);
bool starts_with(const std::string& text, const std::string& prefix);
double parse_number(const std::string& text, const std::string& where);
long parse_integer(const std::string& text, const std::string& where);

class Stopwatch {
public:
    Stopwatch() : start_(std::chrono::steady_clock::now()) {}
    double seconds() const {
        return std::chrono::duration<double>(std::chrono::steady_clock::now() - start_).count();
    }

private:
    std::chrono::steady_clock::time_point start_;
};
