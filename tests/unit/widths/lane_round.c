// ----------------------------------------------------------------------------
// lane_round.c : lane rounding and split products for every input
// ----------------------------------------------------------------------------

#include <stdint.h>
#include <stdio.h>
#include <string.h>

// Offset of a swapped entry, changed only to see the check fail
#ifndef SWAP_OFFSET
#define SWAP_OFFSET 1023
#endif

#define REPORTED 5
#define GIVE_UP  100

static int64_t sign_extend(uint64_t value, int bits)
{
    return (int64_t)(value << (64 - bits)) >> (64 - bits);
}

// ----------------------------------------------------------------------------
// Swapped rounding
// ----------------------------------------------------------------------------
// For every exact Q of conj(x) y the lane keeps sum_q[32:11] of d + 1023,
// inverts it, extends it to 32 bits and adds one as the bank's carry-in. The
// result must equal round_11(-d), the rounding of the unswapped product.

static int check_swap(void)
{
    const int64_t low = -2147483648LL + 32768;
    const int64_t high = 2147483648LL - 32768;
    uint64_t count = 0;
    uint64_t wrong = 0;

    for (int64_t d = low; d <= high; d++) {
        uint64_t sum_q = (uint64_t)(d + SWAP_OFFSET) & ((1ULL << 33) - 1);
        uint64_t shift_q = sum_q >> 11;
        uint64_t round_q = shift_q ^ ((1ULL << 22) - 1);
        uint32_t added = (uint32_t)sign_extend(round_q, 22) + 1u;
        int64_t expected = (-d + 1024) >> 11;

        count++;
        if ((int32_t)added != expected) {
            if (wrong < REPORTED)
                printf("FAIL swap d %lld: bank adds %d, expected %lld\n", (long long)d, (int32_t)added,
                       (long long)expected);
            if (++wrong == GIVE_UP)
                break;
        }
    }

    printf("swap rounding: %llu values of d from %lld to %lld, %llu wrong\n", (unsigned long long)count,
           (long long)low, (long long)high, (unsigned long long)wrong);
    return wrong != 0;
}

// ----------------------------------------------------------------------------
// Split real product
// ----------------------------------------------------------------------------
// y is split at bits 10 and 5. Each part product is held in 22 bits and the
// joined sum in 33 bits, which must give x y exactly.

static int check_split(void)
{
    uint64_t count = 0;
    uint64_t wrong = 0;

    for (int64_t x = -32768; x <= 32767; x++) {
        for (int64_t y = -32768; y <= 32767; y++) {
            int64_t high = sign_extend((uint64_t)(x * (y >> 10)), 22);
            int64_t middle = sign_extend((uint64_t)(x * ((y >> 5) & 31)), 22);
            int64_t low = sign_extend((uint64_t)(x * (y & 31)), 22);
            int64_t joined = sign_extend((uint64_t)((high << 10) + (middle << 5) + low), 33);

            count++;
            if (joined != x * y || high != x * (y >> 10) || middle != x * ((y >> 5) & 31)) {
                if (wrong < REPORTED)
                    printf("FAIL split x %lld y %lld: %lld\n", (long long)x, (long long)y, (long long)joined);
                wrong++;
            }
        }
    }

    printf("split product: %llu pairs (x, y), %llu wrong\n", (unsigned long long)count,
           (unsigned long long)wrong);
    return wrong != 0;
}

int main(int argc, char **argv)
{
    int failed = 0;

    if (argc < 2 || strcmp(argv[1], "split") != 0)
        failed |= check_swap();
    if (argc < 2 || strcmp(argv[1], "swap") != 0)
        failed |= check_split();
    return failed;
}
