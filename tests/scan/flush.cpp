#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vpdec.h"
#include "verilated.h"

struct Chain {
    int index;
    int clock;
    int length;
    int inverted;
    std::vector<int> pattern;
    std::vector<int> seen;
};

static uint32_t next_random(uint32_t &state) {
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
}

static void set_clock(Vpdec *top, int clock, int level) {
    if (clock == 0)
        top->clk = level;
    else
        top->ring_clk = level;
}

static int scan_out_bit(Vpdec *top, int index) { return (top->scan_out >> index) & 1; }

// delay and polarity that explain every bit seen, for the report of a failed chain
static std::string explain(const Chain &chain) {
    int cycles = chain.seen.size();
    for (int delay = 1; delay < cycles - 32; delay++) {
        for (int inverted = 0; inverted < 2; inverted++) {
            bool fits = true;
            for (int cycle = delay; cycle < cycles && fits; cycle++)
                fits = chain.seen[cycle] == (chain.pattern[cycle - delay] ^ inverted);
            if (fits)
                return "it comes out after " + std::to_string(delay) + " cycles" +
                       (inverted ? ", inverted" : ", not inverted");
        }
    }
    return "no delay explains what comes out";
}

// Shift every chain on one clock while the other clock stands still. The
// chains on the other clock must then hold their scan_out.
static int shift(Vpdec *top, std::vector<Chain> &chains, int clock, uint32_t seed) {
    int cycles = 0;
    for (const Chain &chain : chains)
        if (chain.clock == clock && 2 * chain.length + 64 > cycles)
            cycles = 2 * chain.length + 64;
    if (cycles == 0)
        return 0;

    uint32_t state = seed;
    for (Chain &chain : chains) {
        chain.pattern.assign(cycles, 0);
        chain.seen.assign(cycles, 0);
        if (chain.clock != clock)
            continue;
        // a run of zeros and a run of ones first, then random bits
        for (int cycle = 0; cycle < cycles; cycle++) {
            if (cycle < 8)
                chain.pattern[cycle] = 0;
            else if (cycle < 16)
                chain.pattern[cycle] = 1;
            else
                chain.pattern[cycle] = next_random(state) >> 31;
        }
    }

    set_clock(top, 0, 0);
    set_clock(top, 1, 0);
    top->eval();
    std::vector<int> held(chains.size());
    for (size_t i = 0; i < chains.size(); i++)
        held[i] = scan_out_bit(top, chains[i].index);

    int failures = 0;
    for (int cycle = 0; cycle < cycles; cycle++) {
        uint32_t scan_in = top->scan_in;
        for (const Chain &chain : chains)
            if (chain.clock == clock)
                scan_in = (scan_in & ~(1u << chain.index)) | (chain.pattern[cycle] << chain.index);
        top->scan_in = scan_in;
        set_clock(top, clock, 0);
        top->eval();
        for (size_t i = 0; i < chains.size(); i++) {
            Chain &chain = chains[i];
            int bit = scan_out_bit(top, chain.index);
            if (chain.clock == clock) {
                chain.seen[cycle] = bit;
            } else if (bit != held[i]) {
                std::printf("FAIL: chain %d moved at cycle %d while only %s ran\n", chain.index, cycle,
                            clock == 0 ? "clk" : "ring_clk");
                held[i] = bit;
                failures++;
            }
        }
        set_clock(top, clock, 1);
        top->eval();
    }
    set_clock(top, clock, 0);
    top->eval();

    for (Chain &chain : chains) {
        if (chain.clock != clock)
            continue;
        int wrong = 0;
        int first = -1;
        for (int cycle = chain.length; cycle < cycles; cycle++) {
            if (chain.seen[cycle] != (chain.pattern[cycle - chain.length] ^ chain.inverted)) {
                wrong++;
                if (first < 0)
                    first = cycle;
            }
        }
        int checked = cycles - chain.length;
        if (wrong) {
            std::printf("FAIL: chain %d on %s, %d of %d bits wrong from cycle %d, %s\n", chain.index,
                        clock == 0 ? "clk" : "ring_clk", wrong, checked, first, explain(chain).c_str());
            failures++;
        } else {
            std::printf("ok: chain %d on %s, %d flops, %s, %d bits out after exactly %d cycles\n",
                        chain.index, clock == 0 ? "clk" : "ring_clk", chain.length,
                        chain.inverted ? "inverted" : "not inverted", checked, chain.length);
        }
    }
    return failures;
}

int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->randReset(2);
    context->randSeed(7);
    context->commandArgs(argc, argv);

    // each chain as INDEX:CLOCK:LENGTH:INVERTED, clock 0 for clk and 1 for ring_clk
    std::vector<Chain> chains;
    uint32_t seed = 1;
    for (int i = 1; i < argc; i++) {
        Chain chain{};
        if (std::sscanf(argv[i], "%d:%d:%d:%d", &chain.index, &chain.clock, &chain.length, &chain.inverted) == 4) {
            chains.push_back(chain);
        } else if (std::strncmp(argv[i], "--seed=", 7) == 0) {
            seed = std::strtoul(argv[i] + 7, nullptr, 10);
        } else if (argv[i][0] != '+') {
            std::fprintf(stderr, "not a chain: %s\n", argv[i]);
            return 2;
        }
    }
    if (chains.empty()) {
        std::fprintf(stderr, "no chains given\n");
        return 2;
    }

    auto top = std::make_unique<Vpdec>(context.get());
    top->scan_en = 1;
    top->scan_in = 0;
    top->clk = 0;
    top->ring_clk = 0;
    top->eval();

    int failures = shift(top.get(), chains, 0, seed * 2654435761u + 1);
    failures += shift(top.get(), chains, 1, seed * 2246822519u + 3);
    top->final();
    if (failures) {
        std::printf("scan flush FAIL: %d findings\n", failures);
        return 1;
    }
    std::printf("scan flush PASS: %zu chains\n", chains.size());
    return 0;
}
