// Exhaustive overlap comparison

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <memory>
#include <vector>

#include "Voverlap_exhaustive.h"
#include "verilated.h"

namespace {

constexpr uint32_t OVERLAP_MASK = (1u << 19) - 1;
constexpr uint64_t SHOWN = 10;

struct Sample {
    uint32_t coefficient;
    uint32_t center;
    uint32_t left;
    uint32_t right;
};

struct Bench {
    std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    std::unique_ptr<Voverlap_exhaustive> model{new Voverlap_exhaustive{context.get()}};
    uint64_t compared = 0;
    uint64_t mismatches = 0;
    uint64_t misaligned = 0;

    void cycle() {
        model->clk = 1;
        model->eval();
        model->clk = 0;
        model->eval();
    }

    void axil_cycle() {
        model->axil_clk = 1;
        model->eval();
        model->axil_clk = 0;
        model->eval();
    }

    void reset() {
        model->reset = 1;
        model->eval();
        axil_cycle();
        cycle();
        model->reset = 0;
        model->eval();
    }

    // Write k alone, leaving the gain and the level at their reset values
    void write_coefficient(uint32_t coefficient) {
        model->coefficient_write = 1;
        model->coefficient_data = coefficient;
        model->coefficient_strobe = 1;
        model->eval();
        axil_cycle();
        model->coefficient_write = 0;
        model->coefficient_strobe = 0;
        model->eval();
    }

    void apply(const Sample& sample) {
        model->dose_left = sample.left;
        model->dose_right = sample.right;
        model->dose_center = sample.center;
        cycle();
    }

    // Compare the overlap and the beam's outputs for the sample two edges back
    // The base overlap is also held to 256 d - k n, which fails the run as a
    // fault of the test if the samples are not the ones that the stage took.
    void check(const Sample& sample) {
        uint32_t sum = sample.left + sample.right;
        uint32_t expected = (256 * sample.center - sample.coefficient * sum) & OVERLAP_MASK;
        compared++;
        if (model->base_overlap != expected) {
            if (++misaligned <= SHOWN) {
                std::printf("overlap: base overlap 0x%05x, expected 0x%05x at k %u, center %u, left %u, right %u\n",
                            model->base_overlap, expected, sample.coefficient, sample.center, sample.left,
                            sample.right);
            }
        }
        if (model->overlap != model->base_overlap || model->beam_data != model->base_beam_data
            || model->read_out != model->base_read_out) {
            if (++mismatches <= SHOWN) {
                std::printf("MISMATCH k %u center %u left %u right %u: overlap 0x%05x against 0x%05x, "
                            "beam data %u against %u, read 0x%07x against 0x%07x\n",
                            sample.coefficient, sample.center, sample.left, sample.right, model->overlap,
                            model->base_overlap, model->beam_data, model->base_beam_data, model->read_out,
                            model->base_read_out);
            }
        }
    }
};

double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

}  // namespace

int main(int argc, char** argv) {
    Bench bench;
    bench.context->commandArgs(argc, argv);
    auto start = std::chrono::steady_clock::now();

    // Derive the input space from the widths in the RTL
    bench.model->eval();
    uint32_t coefficients = 1u << bench.model->coefficient_bits;
    uint32_t doses = 1u << bench.model->dose_bits;
    uint32_t sums = 2 * (doses - 1) + 1;
    uint64_t combinations = uint64_t(coefficients) * doses * sums;
    std::printf("overlap: k has %u bits and each dose %u, so the stage takes %u values of k, %u centers and "
                "%u neighbor sums (0 to %u), %llu combinations\n",
                unsigned(bench.model->coefficient_bits), unsigned(bench.model->dose_bits), coefficients, doses,
                sums, sums - 1, static_cast<unsigned long long>(combinations));
    bench.reset();

    // Sweep every k, center and sum
    // Each sum comes from one pair of doses, the left one as large as it can
    // be. The second sweep shows that every other pair gives stage 4 the same
    // registers.
    std::vector<uint32_t> triple_by_sum(sums);
    uint64_t stage_three_faults = 0;
    for (uint32_t coefficient = 0; coefficient < coefficients; coefficient++) {
        bench.write_coefficient(coefficient);
        Sample previous{};
        bool filled = false;
        for (uint32_t center = 0; center < doses; center++) {
            for (uint32_t sum = 0; sum < sums; sum++) {
                uint32_t left = std::min(sum, doses - 1);
                Sample sample{coefficient, center, left, sum - left};
                bench.apply(sample);
                if (filled) {
                    bench.check(previous);
                }
                if (coefficient == 0 && center == 0) {
                    triple_by_sum[sum] = bench.model->neighbor_triple;
                    stage_three_faults += bench.model->neighbor_sum != sum;
                }
                previous = sample;
                filled = true;
            }
        }
        bench.cycle();
        bench.check(previous);
        if (coefficient % 32 == 31) {
            std::printf("overlap: k 0 to %u done, %llu compared, %llu mismatches, %.1f s\n", coefficient,
                        static_cast<unsigned long long>(bench.compared),
                        static_cast<unsigned long long>(bench.mismatches), seconds_since(start));
            std::fflush(stdout);
        }
    }
    uint64_t first_compared = bench.compared;
    uint64_t first_mismatches = bench.mismatches;
    std::printf("overlap: %llu of %llu combinations compared, %llu mismatches\n",
                static_cast<unsigned long long>(first_compared), static_cast<unsigned long long>(combinations),
                static_cast<unsigned long long>(first_mismatches));

    // Sweep every pair of neighbor doses
    // The three values of k select n, 2n and 3n in every digit.
    const uint32_t digit_coefficients[] = {0x55, 0xaa, 0xff};
    for (uint32_t coefficient : digit_coefficients) {
        bench.write_coefficient(coefficient);
        Sample previous{};
        bool filled = false;
        for (uint32_t left = 0; left < doses; left++) {
            for (uint32_t right = 0; right < doses; right++) {
                Sample sample{coefficient, (left + 3 * right) % doses, left, right};
                bench.apply(sample);
                if (filled) {
                    bench.check(previous);
                }
                uint32_t sum = left + right;
                if (bench.model->neighbor_sum != sum || bench.model->neighbor_triple != triple_by_sum[sum]) {
                    if (++stage_three_faults <= SHOWN) {
                        std::printf("overlap: stage 3 holds sum %u and triple %u for left %u and right %u, "
                                    "against %u and %u\n",
                                    unsigned(bench.model->neighbor_sum), unsigned(bench.model->neighbor_triple),
                                    left, right, sum, triple_by_sum[sum]);
                    }
                }
                previous = sample;
                filled = true;
            }
        }
        bench.cycle();
        bench.check(previous);
    }
    std::printf("overlap: %llu neighbor pairs compared at k 0x55, 0xaa and 0xff, %llu mismatches, "
                "%llu stage 3 registers that differ from those of the same sum\n",
                static_cast<unsigned long long>(bench.compared - first_compared),
                static_cast<unsigned long long>(bench.mismatches - first_mismatches),
                static_cast<unsigned long long>(stage_three_faults));
    std::printf("overlap: %.1f s\n", seconds_since(start));

    // Give the verdict
    if (bench.misaligned != 0) {
        std::printf("OVERLAP ERROR %llu samples where the base overlap is not 256 d - k n of the applied inputs\n",
                    static_cast<unsigned long long>(bench.misaligned));
        return 1;
    }
    if (bench.mismatches != 0 || stage_three_faults != 0) {
        std::printf("OVERLAP FAIL %llu mismatches, %llu stage 3 faults\n",
                    static_cast<unsigned long long>(bench.mismatches),
                    static_cast<unsigned long long>(stage_three_faults));
        return 1;
    }
    std::printf("OVERLAP PASS %llu combinations and %llu neighbor pairs, 0 mismatches\n",
                static_cast<unsigned long long>(first_compared),
                static_cast<unsigned long long>(bench.compared - first_compared));
    return 0;
}
