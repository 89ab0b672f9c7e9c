power-02: sign-off power of the gated layout by group
=======================================================

This run measures the sign-off power of the release 1.1 layout, in which
every register group of 8 bits or more that loads under an enable has a
clock gate and every macro is clocked only on access. The layout was built
with ``make gds`` at 4 threads from the layout scripts of commit 4486543, and
its DEF and synthesized netlist are byte-identical to those of the clean-clone
record run ``signoff-05``. The power check was run alone on it, with the same
workload and activity rules as run ``power-01``::

    signoff run signoff/rfc.toml --only power -j 4 --out build/signoff/power2
    figures: power_mw=60.411

``make power-split POWER_RUN=build/signoff/power2`` gives the split. The
group sums equal the command's own figures again.

=================  ===========  ===========  ===========  ===========================
Group              Release 1.0  Release 1.1  Change       Sign-off figure (1.1)
=================  ===========  ===========  ===========  ===========================
Clock network      8.56 mW      6.13 mW      -2.43 mW     ``clock_power_mw`` 6.13
Registers          18.05 mW     5.20 mW      -12.85 mW    ``sequential_power_mw`` 5.20
Combinational      2.93 mW      2.49 mW      -0.44 mW     ``combinational_power_mw`` 2.49
Macros             99.13 mW     46.59 mW     -52.54 mW    ``macro_power_mw`` 46.59
Total              128.67 mW    60.41 mW     -68.26 mW    ``power_mw`` 60.41
=================  ===========  ===========  ===========  ===========================

The macros now draw 10.59 mW from their views, against 63.1 mW, and the 36.0
mW that the configuration adds stays. Their enable duties are those of run
``power-01`` (5.4% to 11.9%, and 42% on the line store banks), because the
workload and the function are the same. Each view's internal power fell to
about its duty times the release 1.0 figure: a header cache data way from
3.03 to 0.16 to 0.18 mW, a register file from 6.06 to 0.72 mW. The 52.5 mW
that the derivation of the goal expected from the macros came out as
52.5 mW.

The registers fell by 12.9 mW, more than the 8.5 mW that the derivation
assumed for half of the enabled registers. The largest register group is
now the pseudo-LRU bits of the header cache (768 bits, 1.05 mW), whose groups
are under 8 bits each and stay on the free clock. The clock network fell by
2.4 mW, although it now holds the 270 gates and their copies for the tree,
because the leaf buffers and wires behind a closed gate stop switching.

The total is 60.41 mW against the goal of at most 80.0 mW in the sign-off
configuration, so the goal is met with 19.6 mW to spare. Not judged in this
run: the IR drop at the new power, which the whole sign-off run judges, and
any corner but the command's typical one. The macro share of the saving rests
on the views' per-edge power, as the clocking chapter explains.
