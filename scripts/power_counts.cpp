// Toggle counts and high time of every net of each partition copy

#include <cinttypes>
#include <cmath>
#include <cstdio>
#include <string>
#include <vector>

#include "verilated.h"

namespace {

// A value counts once time has moved on, so that the steps of one instant
// make no toggle. Nothing before the first step past time 0 counts.
struct Word {
    uint64_t settled = 0;
    uint64_t latest = 0;
    uint64_t time = 0;
    uint64_t toggles[64] = {};
    double high[64] = {};
    double since[64] = {};
};

struct Copy {
    std::string scope;
    std::vector<Word> words;
};

std::vector<Copy> copies;

double nanoseconds(uint64_t time) {
    return time * std::pow(10.0, 9 + Verilated::timeprecision());
}

void settle(Word& word, bool counted) {
    const double time = nanoseconds(word.time);
    for (uint64_t changed = word.settled ^ word.latest; changed; changed &= changed - 1) {
        const int bit = __builtin_ctzll(changed);
        word.toggles[bit] += counted && word.time > 0;
        if (word.settled >> bit & 1) {
            word.high[bit] += time - word.since[bit];
        }
        word.since[bit] = time;
    }
    word.settled = word.latest;
}

}  // namespace

extern "C" int power_register(const char* probe, int words) {
    std::string scope(probe);
    copies.push_back({scope.substr(0, scope.rfind('.')), std::vector<Word>(words)});
    return copies.size() - 1;
}

extern "C" void power_sample(int copy, int index, unsigned long long value) {
    Word& word = copies[copy].words[index];
    if (value == word.latest) {
        return;
    }
    if (Verilated::time() != word.time) {
        settle(word, true);
    }
    word.latest = value;
    word.time = Verilated::time();
}

// One file a copy: the run's length, then toggles and high time of each
// net in the order of the probe's names.
extern "C" void power_finish(int copy) {
    const std::string folder = Verilated::commandArgsPlusMatch("power_counts=");
    if (folder.empty() || copy < 0) {
        return;
    }
    const std::string path = folder.substr(std::string("+power_counts=").size()) + "/" + copies[copy].scope + ".counts";
    FILE* file = std::fopen(path.c_str(), "w");
    if (!file) {
        return;
    }
    std::fprintf(file, "%.4f\n", nanoseconds(Verilated::time()));
    for (Word& word : copies[copy].words) {
        settle(word, true);
        word.latest = 0;
        word.time = Verilated::time();
        settle(word, false);
        for (int bit = 0; bit < 64; bit++) {
            std::fprintf(file, "%" PRIu64 " %.4f\n", word.toggles[bit], word.high[bit]);
        }
    }
    std::fclose(file);
}
