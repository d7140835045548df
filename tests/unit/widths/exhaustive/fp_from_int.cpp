// ----------------------------------------------------------------------------
// fp_from_int.cpp : tdpd_fp_from_int against host conversion
// ----------------------------------------------------------------------------

#include "Vtdpd_fp_from_int.h"

#include <cfenv>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>

static uint32_t float_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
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

    // The reference is the host's int to float conversion, which rounds to
    // nearest even only in the default rounding mode.
    if (fegetround() != FE_TONEAREST) {
        printf("FAIL fp_from_int: host rounding mode is not round to nearest\n");
        return 2;
    }

    // Inputs
    // Index i below plain_count is a bank word, the rest are the 2^17 scaled
    // coefficient words. The quick slice takes every 1021st bank word.
    const uint64_t plain_count = quick ? (1ull << 22) : (1ull << 32);
    const uint64_t plain_stride = quick ? 1021 : 1;
    const uint64_t scaled_count = 1ull << 17;
    const uint64_t total = plain_count + scaled_count;
    const uint64_t first = total * part / parts;
    const uint64_t last = total * (part + 1) / parts;

    Vtdpd_fp_from_int *unit = new Vtdpd_fp_from_int;
    uint64_t checked = 0;
    uint64_t wrong = 0;
    uint32_t words[4] = {0};
    uint8_t scales[4] = {0};
    uint32_t expected[4] = {0};
    bool valid[4] = {false};
    uint64_t cycle = 0;

    // One word a cycle
    // The result leaves three edges after its word is applied.
    auto step = [&](uint32_t word, bool scale, bool flush) {
        unit->value = word;
        unit->scale = scale;
        unit->clk = 0;
        unit->eval();
        unit->clk = 1;
        unit->eval();

        const int slot = cycle & 3;
        words[slot] = word;
        scales[slot] = scale;
        if ((int32_t)word == 0)
            expected[slot] = 0;
        else if (scale)
            expected[slot] = float_bits(ldexpf((float)(int32_t)word, -15));
        else
            expected[slot] = float_bits((float)(int32_t)word);
        valid[slot] = !flush;

        const int old = (cycle - 2) & 3;
        if (cycle >= 2 && valid[old]) {
            checked++;
            if (unit->result != expected[old]) {
                if (wrong < 5)
                    printf("FAIL fp_from_int word %08x scale %d: result %08x, expected %08x\n", words[old],
                           scales[old], unit->result, expected[old]);
                wrong++;
            }
        }
        cycle++;
    };

    // Words of this part, then two flush cycles
    for (uint64_t index = first; index < last; index++) {
        if (index < plain_count) {
            step((uint32_t)(index * plain_stride), false, false);
        } else {
            const uint32_t coefficient = (uint32_t)(index - plain_count);
            step((uint32_t)((int32_t)(coefficient << 15) >> 15), true, false);
        }
    }
    step(0, false, true);
    step(0, false, true);

    // Summary
    printf("fp_from_int part %d of %d (%s): %llu checked, %llu wrong\n", part, parts, argv[3],
           (unsigned long long)checked, (unsigned long long)wrong);
    delete unit;
    if (checked == 0) {
        printf("FAIL fp_from_int part %d: nothing checked\n", part);
        return 2;
    }
    return wrong == 0 ? 0 : 1;
}
