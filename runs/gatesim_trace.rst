Gate simulation of the chip bench: pins before reset and the steering table at power-up
=======================================================================================

The release run of the sign-off gate simulation failed two checks on the synthesized and the final
netlist of the top, where the RTL bench run passed. From the all-ones start the line monitors
reported ``data 0xf8 outside a frame`` at time 0 on the east and west transmit ports, in every test.
In the add test ``add_ready`` came back 30 to 31 ``add_clk`` cycles after the start of a missed short
frame, against limits of 22 (first entry) and 24 (three entries further), from the all-ones start and
seeds 1 and 2. Seed 3 passed.

Both were traced on the RTL and on the synthesized netlist from the same starts (all ones, all zeros,
seeds 1 to 3), with the release bench and a trace added beside it. The trace printed the transmit
pins, ``rst_n`` and the line domain's synchronized reset at the first 40 falling edges of the
transmit clock, and, in a window around the short frames, the ``add_`` pins at each ``add_clk`` edge,
the client add unit's state, probe address and probe count at each core edge, and every access to
the steering table SRAM with the word stored at its address, read from the macro model.

Pins before reset
-----------------

The first difference between RTL and netlist from the all-ones start is at time 0, before ``rst_n``
has ever been low (the bench drives it high at time 0 and low at 1 ns)::

  RTL    0 ns  tx edge 1  rst_n 1 line_rst 1 east 1/ff west 1/ff drop 1/ff add_ready 1
  synth  0 ns  tx edge 1  rst_n 1 line_rst 1 east 0/f8 west 0/f8 drop 0/f8 add_ready 1
  both  12.86  tx edge 2  rst_n 0 line_rst 0 east 1/07 west 1/07 drop 1/07 add_ready 0

The kit has no flip-flop with an asynchronous set, so synthesis builds each register that resets to
1 (``tx_ctl`` and ``tx_data[2:0]``, which reset to idle, 0x07) from a resetting flop with inverters at
D and Q. The same all-ones state then reads 0xFF as a control character in the RTL and 0xF8 as a data
byte in the netlist. The RTL from all ones fails the same check (``control 0xff outside a frame``);
the RTL bench run passed only because it starts from zeros. From the first assertion of ``rst_n`` both
show idle on every transmit and drop pin and ``add_ready`` = 0, in every start, and the reset acts on
those registers without a clock. No pin can show a data code while the chip is held in reset, so the
RTL is unchanged. In silicon the same registers power up in any state, so the pins are undefined
until ``rst_n`` is first asserted, whatever the netlist.

The cause is in the bench, which judged the pins from time 0. The interface now states what the pins
show before, during and after reset, and the monitors arm once ``rst_n`` has been low at two samples,
check that the pins show idle while it stays low, and check the line code after it. A separate check
holds ``add_ready`` at 0 while ``rst_n`` is low.

The resets test from seed 3 also failed on both netlists (``drop: control 0x00`` and ``0x01
outside a frame`` at 827,964.72 ns). That time is 12.2 ns into a line clock period, not at a falling
edge of ``drop_clk``: the drop monitor's clock was ``drop_clk`` gated with the bench's test-mode flag,
which made a falling edge when the flag rose with ``drop_clk`` high, and the scan outputs were then on
``drop_data[3:0]``. This was found from the timing and not traced. The monitor now runs on
``drop_clk`` and skips samples in test mode.

Steering table at power-up
--------------------------

From the same start the add path of the RTL and the netlist agreed in every traced cycle, so the
netlist does not act otherwise than the RTL. The difference is the start: the gate simulation fills
memories as it fills registers, and the bench wrote only its seven stations::

  1 ns  sram census: 512 of 512 words with bit 63 set, 512 all ones          (all-ones start)
  1 ns  sram census: 0 of 512 words with bit 63 set, 512 all zeros           (zeros start)

For the short frame to an empty entry (hash 0x008), the lookup from all ones read 16 valid words that
did not match and missed at the sixteenth, 15 core cycles later than a miss at the first entry::

  all ones  246,028.355 ns  core state 1 probe_addr 008  sram read addr 008 word ffffffffffffffff
            246,036.865 ns  core state 1 probe_addr 009  sram read addr 009 word ffffffffffffffff
            ...
            246,173.025 ns  core state 1 probe_addr 018  probe_tag 10 probes_seen 15
            246,245.931 ns  add_clk add 1/fb add_ready 1     (31 cycles after the start)
  zeros     246,028.355 ns  sram read addr 008 word 0000000000000000, miss at the first entry
                            (21 cycles after the start)

The table must reach a known state before the first client frame. Writing all 512 entries over SPI
takes 2.54 ms of simulated time at 20 MHz, which more than tripled the shorter runs (95 s for the
bench's runs on the RTL, against the 40 s that the sign-off command asks for). BIST does it in
43.7 us: its last write pass leaves every word 0, an empty table. The interface and the bring-up now
say so (the host runs BIST, or writes every entry), and the bench runs BIST after the chip reset in
every run that adds client frames, before it writes its stations. The ``add_ready`` bound is now 22
cycles plus one core cycle for each entry beyond the first that the lookup reads in the bench's copy
of the table, which is exact once the table has been cleared. For the frames of the test that gives
the same limits as before (22, and 24 after three entries).

Results
-------

The bench was rebuilt with these changes, the table still written entry by entry, on the RTL and on
the release netlists (synthesized and final, the partitions as RTL), with memories and registers
filled as the sign-off gate simulation fills them.

============================================= ================================= ==================================
Check                                         Release bench                     This bench
============================================= ================================= ==================================
transmit pins at 0 ns, all-ones start         0xF8 data on east_tx and west_tx  not judged; idle while in reset
                                              (netlist), 0xFF control (RTL)
add, short frame missed at an empty entry     31 cycles from ones, seeds 1, 2   21 cycles, 1 entry probed, limit 22
add, short frame missed after 3 entries       30 to 31 cycles, limit 24         23 cycles, 4 entries probed,
                                                                                limit 24
add run, synthesized netlist                  FAIL from ones, seeds 1, 2        PASS from ones and seeds 1 to 3
add run, final netlist, seed 1                FAIL                              PASS
add run, RTL, all-ones start                  FAIL                              PASS
bist run with faults, RTL, all-ones start     FAIL (monitors at 0 ns)           PASS
resets run, synthesized netlist, seed 3       FAIL (drop 0x00)                  PASS
resets and traffic runs, synthesized, ones    FAIL (monitors at 0 ns)           PASS
workload run, final netlist, ones             FAIL (monitors at 0 ns)           PASS
============================================= ================================= ==================================

Not every run of the gate simulation was repeated with the changes: on the synthesized netlist the
lengths, errors, latency, wrap, flap, workload and bist runs were not rerun, and on the final netlist
only add from seed 1 and workload from all ones were. These runs were built without optimization of
the simulator's C++ (about 100 s of CPU time for an add run), which limited how many fitted. The
check that the pins are idle while the chip is held in reset was seen to fail on a data byte driven
into the monitor alone. The check that ``add_ready`` is 0 in reset was not seen to fail.

The whole gate simulation with the table cleared by BIST is in the sign-off runs of both levels on
the new layouts (``runs/signoff_excerpts.rst``).

With the BIST at boot the add run's clocks meet the short frames at other phases, and a written
short frame released ``add_ready`` 9 ``add_clk`` cycles after its terminate, against the 10 to 11 that
the interface gave. The release crosses into the core domain and back, and each crossing can take
one cycle more or less with the clocks' phase, so the interface now gives 9 to 11. In the resets run
the drop monitor sampled the drop port on the clock edge that leaving test mode makes, while
``drop_data[3:0]`` still showed the scan outputs. The bench now clears test mode 50 ns before it
watches the drop port again.
