#!/usr/bin/env python3
"""Guastalla-EC test vectors

Vector format
=============

Every case is a folder tests/cases/NAME/ of plain text files. The first line of
every file is a header of the form

    # N records, written by model/cases.py (python3 model/cases.py or make vectors)

where N is the number of records that follow, one per line. Read the header with
$fgets and take N with $sscanf(line, "# %d", n). Samples and cycles are signed
decimal, register addresses are 3 hex digits and data and masks 8 hex digits.

A case runs as one or more phases, P = 0, 1, ... Every phase has its own
start-of-traffic point. Cycle c of a phase is the c-th clk edge after that point,
and a stream record at cycle c is captured by the input register at that edge.
Phases without a core reset between them continue the same state (frame and sample
numbers, history, coefficients), so the gap between them does not matter.

case.txt
    one record per phase: the number of candidates K of that phase (1 when no
    in-traffic access has an uncertain effective frame)

setup_P.txt, final_P_K.txt
    register operations "op addr data mask", run in order. setup_P runs before
    the phase's traffic, final_P_K after it, once the outputs have drained or
    the core reset of the phase has ended and the port acknowledges again.

ops_P.txt
    in-traffic operations "cycle op addr data mask". The access starts at the
    first cfg_clk edge at or after clk cycle `cycle` of the phase. The operations
    of a phase are spaced so that each has completed long before the next.

rx_P.txt, echo_P.txt, adj_P.txt
    stream samples "cycle i q", one valid pulse each, in cycle order. Early valids
    are included and the model drops them as the hardware must.

out_P_K.txt
    expected outputs "i q", in order, one per accepted received sample of the
    phase. After a core reset the outputs seen must be a prefix of this list.

candidates_P.txt
    information only: "K frame frame ..." gives, for candidate K, the frame from
    which each windowed in-traffic operation of the phase takes effect.

Operation codes
---------------

    op  meaning
    0   read, check (rdata & mask) == (data & mask); mask 0 checks nothing
    1   write data
    2   configuration reset: pulse cfg_rst_n with the port idle (fields 0)
    3   core reset: pulse rst_n at that cycle, stop driving the streams and end
        the phase's traffic (ops_P only, last record)

The first setup operation of every phase that follows a core reset, and of phase
0, is a read of ID, which is acknowledged only after initialization. It also
guards against vectors generated for another lane count.

Candidates
----------

The effective frame of a register write made in traffic is not known to the
testbench. For every such operation the generator takes a window of frames and
writes one expectation (out_P_K and final_P_K) per combination. The testbench
keeps every candidate that matches every output so far and at least one must
survive to the end of the phase. All candidates of a phase end in the same core
state unless it is the last phase.
"""
