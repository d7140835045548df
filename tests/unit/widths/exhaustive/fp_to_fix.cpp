// ----------------------------------------------------------------------------
// fp_to_fix.cpp : tdpd_fp_to_fix against exact rounding and saturation
// ----------------------------------------------------------------------------

#include "Vtdpd_fp_to_fix.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>

struct Coefficient {
    int32_t part;
    int saturated;
};

// Exact reference
// Exponent field 0 is zero and 255 is an ordinary number, as in the solver.
static Coefficient reference(uint32_t pattern)
{
    const int exponent = (pattern >> 23) & 255;
    const bool negative = pattern >> 31;
    const uint64_t mantissa = (1u << 23) | (pattern & 0x7FFFFF);
    if (exponent == 0)
        return {0, 0};

    // value * 2^15 = mantissa * 2^shift, rounded to nearest even
    const int shift = exponent - 135;
    uint64_t magnitude;
    if (shift > 20) {
        magnitude = 1ull << 40;
    } else if (shift >= 0) {
        magnitude = mantissa << shift;
    } else if (shift < -40) {
        magnitude = 0;
    } else {
        const int right = -shift;
        const uint64_t quotient = mantissa >> right;
        const uint64_t remainder = mantissa & ((1ull << right) - 1);
        const uint64_t half = 1ull << (right - 1);
        magnitude = quotient + ((remainder > half) || (remainder == half && (quotient & 1)));
    }

    const int64_t value = negative ? -(int64_t)magnitude : (int64_t)magnitude;
    if (value > 65535)
        return {65535, 1};
    if (value < -65536)
        return {-65536, 1};
    return {(int32_t)value, 0};
}

int main(int argc, char **argv)
{
    if (argc != 4 || (strcmp(argv[3], "full") != 0 && strcmp(argv[3], "quick") != 0)) {
        fprintf(stderr, "usage: %s PART PARTS full|quick\n", argv[0]);
        return 2;
    }
    const int part = atoi(argv[1]);
    const int parts = atoi(argv[2]);
    const bool quick = strcmp(argv[3], "quick") == 0;
    if (parts < 1 || part < 0 || part >= parts) {
        fprintf(stderr, "part %d of %d does not exist\n", part, parts);
        return 2;
    }

    // Inputs
    // The quick slice takes every 1021st pattern and four windows of 2^16
    // patterns around +-2.0 and +-256.0, the saturation limits and the
    // exponent where the unit stops shifting.
    const uint64_t stride_count = quick ? (1ull << 22) : (1ull << 32);
    const uint64_t stride = quick ? 1021 : 1;
    const uint32_t window_start[4] = {0x3FFF8000, 0xBFFF8000, 0x437F8000, 0xC37F8000};
    const uint64_t window_count = quick ? 4 * 65536 : 0;
    const uint64_t total = stride_count + window_count;
    const uint64_t first = total * part / parts;
    const uint64_t last = total * (part + 1) / parts;

    Vtdpd_fp_to_fix *unit = new Vtdpd_fp_to_fix;
    uint64_t checked = 0;
    uint64_t wrong = 0;
    uint64_t saturated = 0;
    uint32_t previous_pattern = 0;
    Coefficient previous_expected = {0, 0};
    bool have_previous = false;

    // One pattern a cycle
    // The result leaves two edges after its pattern is applied.
    auto step = [&](uint32_t pattern, bool flush) {
        unit->value = pattern;
        unit->clk = 0;
        unit->eval();
        unit->clk = 1;
        unit->eval();

        if (have_previous) {
            const int32_t part_value = (int32_t)(unit->result << 15) >> 15;
            checked++;
            saturated += unit->saturated;
            if (part_value != previous_expected.part || unit->saturated != previous_expected.saturated) {
                if (wrong < 5)
                    printf("FAIL fp_to_fix pattern %08x: result %d saturated %d, expected %d saturated %d\n",
                           previous_pattern, part_value, unit->saturated, previous_expected.part,
                           previous_expected.saturated);
                wrong++;
            }
        }
        previous_pattern = pattern;
        previous_expected = reference(pattern);
        have_previous = !flush;
    };

    // Patterns of this part
    for (uint64_t index = first; index < last; index++) {
        if (index < stride_count) {
            step((uint32_t)(index * stride), false);
        } else {
            const uint64_t offset = index - stride_count;
            step(window_start[offset >> 16] + (uint32_t)(offset & 0xFFFF), false);
        }
    }
    step(0, true);

    // Summary
    printf("fp_to_fix part %d of %d (%s): %llu checked, %llu wrong, %llu saturated\n", part, parts, argv[3],
           (unsigned long long)checked, (unsigned long long)wrong, (unsigned long long)saturated);
    delete unit;
    if (checked == 0) {
        printf("FAIL fp_to_fix part %d: nothing checked\n", part);
        return 2;
    }
    return wrong == 0 ? 0 : 1;
}
