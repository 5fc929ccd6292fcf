#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mtbf.py
# Synchronizer failure rate of the link crossings
# ----------------------------------------------------------------------------

import math

# Flop assumptions
TAU_PS       = 20.0
T0_PS        = 100.0
TPD_PS       = 70.0
SETUP_PS     = 25.0
RESETS_PER_S = 1000.0

# Clocks
CORE_PS = 1250.0
LINK_PS = {"lnk6": 1562.5,
           "lnk5": 3125.0,
           "lnk2": 6250.0}

SECONDS_PER_YEAR = 365.25 * 24 * 3600


def window_ps(period_ps):
    return period_ps - TPD_PS - SETUP_PS


def mtbf_s(period_ps, rate_per_s):
    exponent = window_ps(period_ps) / TAU_PS
    return (period_ps * 1e-12) * math.exp(exponent) / (T0_PS * 1e-12 * rate_per_s)


def crossings():
    rows = []
    for link, link_ps in LINK_PS.items():
        item_rate = 1e12 / link_ps
        handshake_rate = 2 * RESETS_PER_S
        for name, rate in (("MPDU events", item_rate),
                           ("BlockAck beats", item_rate),
                           ("cut commands", item_rate),
                           ("reset handshake", handshake_rate)):
            to_core = mtbf_s(CORE_PS, rate)
            to_link = mtbf_s(link_ps, rate)
            both = 1.0 / (1.0 / to_core + 1.0 / to_link)
            rows.append((link, name, rate, to_core, to_link, both))
    return rows


def years(seconds):
    return seconds / SECONDS_PER_YEAR


def main():
    print("Receiving clock   T (ps)    t_a (ps)  t_a/tau")
    for name, period in [("core_clk", CORE_PS)] + list(LINK_PS.items()):
        clock = name if name == "core_clk" else name + "_clk"
        print(f"{clock:<16s}  {period:8.1f}  {window_ps(period):8.1f}  {window_ps(period) / TAU_PS:7.2f}")
    print()

    rows = crossings()
    print("Link  Crossing          lambda (1/s)  to core (y)  to link (y)  crossing (y)")
    for link, name, rate, to_core, to_link, both in rows:
        print(f"{link:<4s}  {name:<16s}  {rate:12.2e}  {years(to_core):11.2e}  "
              f"{years(to_link):11.2e}  {years(both):12.2e}")
    print()

    block = 1.0 / sum(1.0 / row[5] for row in rows)
    print(f"Block MTBF: {years(block):.2e} years")

    target_years = 1000.0
    core_rate = sum(row[2] for row in rows)
    exponent = math.log(target_years * SECONDS_PER_YEAR * T0_PS * 1e-12 * core_rate / (CORE_PS * 1e-12))
    print(f"tau at which the core_clk side falls to {target_years:.0f} years: "
          f"{window_ps(CORE_PS) / exponent:.1f} ps")


if __name__ == "__main__":
    main()
