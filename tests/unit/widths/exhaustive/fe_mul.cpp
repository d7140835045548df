// ----------------------------------------------------------------------------
// fe_mul.cpp : tdpd_fe_mul against the exact product
// ----------------------------------------------------------------------------

#include "Vtdpd_fe_mul.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <vector>

static int64_t sign_extend(uint64_t word, int bits)
{
    return (int64_t)(word << (64 - bits)) >> (64 - bits);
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

    // Values of a
    // The quick slice takes 64 values spread over the range, both ends included.
    std::vector<int64_t> a_values;
    if (quick) {
        for (int64_t k = 0; k < 64; k++)
            a_values.push_back(-32768 + k * 65535 / 63);
    } else {
        for (int64_t a = -32768; a <= 32767; a++)
            a_values.push_back(a);
    }
    const size_t first = a_values.size() * part / parts;
    const size_t last = a_values.size() * (part + 1) / parts;

    Vtdpd_fe_mul *unit = new Vtdpd_fe_mul;
    uint64_t checked = 0;
    uint64_t wrong = 0;
    int64_t lowest = INT64_MAX;
    int64_t highest = INT64_MIN;
    int64_t previous_a = 0;
    int64_t previous_b = 0;
    bool have_previous = false;

    // One vector a cycle
    // The product leaves two edges after its operands are applied, so the
    // output after each edge belongs to the vector of the cycle before.
    auto step = [&](int64_t a, int64_t b, bool flush) {
        unit->a = (uint16_t)a;
        unit->b = (uint32_t)b & 0x1FFFF;
        unit->clk = 0;
        unit->eval();
        unit->clk = 1;
        unit->eval();

        if (have_previous) {
            const int64_t expected = previous_a * previous_b;
            const int64_t product = sign_extend(unit->product, 33);
            checked++;
            if (product < lowest)
                lowest = product;
            if (product > highest)
                highest = product;
            if (product != expected) {
                if (wrong < 5)
                    printf("FAIL fe_mul a %lld b %lld: product %lld, expected %lld\n",
                           (long long)previous_a, (long long)previous_b, (long long)product,
                           (long long)expected);
                wrong++;
            }
        }
        previous_a = a;
        previous_b = b;
        have_previous = !flush;
    };

    // Every b for each a
    for (size_t index = first; index < last; index++)
        for (int64_t b = -65536; b <= 65535; b++)
            step(a_values[index], b, false);
    step(0, 0, true);

    // Summary
    printf("fe_mul part %d of %d (%s): %llu checked, %llu wrong, product %lld to %lld\n", part, parts,
           argv[3], (unsigned long long)checked, (unsigned long long)wrong, (long long)lowest,
           (long long)highest);
    delete unit;
    if (checked == 0) {
        printf("FAIL fe_mul part %d: nothing checked\n", part);
        return 2;
    }
    return wrong == 0 ? 0 : 1;
}
