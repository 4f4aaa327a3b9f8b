Turda-DSC interface specification
=================================

Turda-DSC scans the media under both readers of a TDMR head. Every word-clock
cycle the ADC macro delivers two samples from each reader. An LMS-adapted 2x2
equalizer forms a main-track and an adjacent-track output, a local PRBS
regenerates the written pattern of both tracks through a programmable 2D
target, and the two errors are measured over windows of 256 samples. Each
window is classified as clean, media defect or reader-offset fault. Faults are
posted on the event stream, and every window lands in a per-wedge statistics
record and a defect map held in SRAM. An AHB-Lite slave on the fabric clock
holds the settings and reads the SRAMs out.

This document is the reference for verification. Where it gives a number or a
rule, the RTL and the reference model follow it exactly.

Ports
-----

All ports are on the top level ``turda_dsc``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``wresetn``
     - in
     - 1
     - none
     - word-domain reset, active low, asynchronous
   * - ``servo_wedge_start``
     - in
     - 1
     - servo_clk
     - one-cycle pulse, starts the wedge given by ``servo_wedge_num``
   * - ``servo_wedge_num``
     - in
     - 9
     - servo_clk
     - wedge number, valid with ``servo_wedge_start``
   * - ``servo_sector_sync``
     - in
     - 1
     - servo_clk
     - one-cycle pulse, aligns the regenerated pattern
   * - ``servo_read_gate``
     - in
     - 1
     - servo_clk
     - level, high while the head reads user data
   * - ``servo_clk``
     - out
     - 1
     - (clock)
     - forwarded word clock for the servo interface
   * - ``hclk``
     - in
     - 1
     - (clock)
     - fabric clock, 400 MHz
   * - ``hresetn``
     - in
     - 1
     - none
     - fabric reset, active low, asynchronous
   * - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - ``evt_data``
     - out
     - 32
     - evt_clk
     - event word
   * - ``evt_valid``
     - out
     - 1
     - evt_clk
     - event word valid
   * - ``evt_ready``
     - in
     - 1
     - evt_clk
     - consumer ready
   * - ``evt_clk``
     - out
     - 1
     - (clock)
     - forwarded word clock for the event interface
   * - ``scan_clk``
     - in
     - 1
     - (clock)
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects scan_clk for both clock trees and disables the ADC
   * - ``scan_in[7:0]``
     - in
     - 8
     - scan_clk
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - 8
     - scan_clk
     - scan chain outputs (tied low in the RTL, connected by scan insertion)

In functional operation ``test_mode`` and ``scan_en`` are low.

ADC macro
~~~~~~~~~

The macro ``turda_adc`` (instance ``u_adc``) is placed inside the block.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Function
   * - ``clk``
     - out
     - word clock, 1.0 GHz (1.1 GHz in release 1.4), runs only while ``en``
       is high; starts within 64 of its own cycles after ``en`` rises
   * - ``en``
     - in
     - macro enable
   * - ``cfg[7:0]``
     - in
     - configuration (gain and offset trims), 2 fF, no timing arc; must be
       static while ``en`` is low
   * - ``a0[5:0]``, ``a1[5:0]``
     - out
     - reader A samples of one cycle, ``a0`` the earlier
   * - ``b0[5:0]``, ``b1[5:0]``
     - out
     - reader B samples of one cycle, ``b0`` the earlier
   * - ``rda_p``, ``rda_n``, ``rdb_p``, ``rdb_n``, ``vref``
     - analog
     - reader inputs and reference, on the outer edges, not routed in this block
   * - ``VDD``, ``VSS``
     - supply
     - core supply, 10 mA

Sample data is valid 40 ps to 160 ps after the rising edge of ``clk``. Samples
are 6-bit two's complement (-32 to +31).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``wclk``
     - ``u_adc/clk``, selected while ``test_mode`` is low
     - 1.0 ns (release 1.4: 0.909 ns)
   * - ``servo_clk``, ``evt_clk``
     - ``wclk`` forwarded to the output port, or ``scan_clk`` while
       ``test_mode`` is high
     - as ``wclk``, 10 ns while ``test_mode`` is high
   * - ``hclk``
     - port ``hclk``, selected while ``test_mode`` is low
     - 2.5 ns
   * - ``scan_clk``
     - port ``scan_clk``, drives both trees while ``test_mode`` is high
     - 10 ns

Release 1.4 is the speed grade of release 1.3 for an ADC of 2.2 GS/s per
reader: the word period is 909 ps and everything else in this specification,
cycle counts and latencies included, is unchanged. Times given here in ns
assume the 1.0 ns period unless they count fabric cycles.

``wclk`` and ``hclk`` are asynchronous. ``servo_*`` inputs are sampled on the
rising edge of ``servo_clk``, ``evt_ready`` on the rising edge of ``evt_clk``,
and ``evt_data`` and ``evt_valid`` change after it. The AHB ports follow
``hclk``.

Cycle numbering. The word-clock rising edge that launches ADC sample pair
*q* is edge *q*, and the servo inputs sampled at that edge belong to cycle
*q*. Sample index *m* counts samples of one reader: pair *q* holds samples
*m* = 2q (``a0``, ``b0``) and 2q+1 (``a1``, ``b1``). ``x_A[m]`` and
``x_B[m]`` are the samples of readers A and B.

Signal processing
-----------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity). ``sat_n(v)`` limits *v* to the range of an
*n*-bit signed number.

Equalizer
~~~~~~~~~

Four FIRs of ``TAPS`` = 10 taps each. Coefficients are 8-bit signed, in units of
1/64. FIR ``AM`` takes reader A to the main output, ``BM`` reader B to main,
``AA`` reader A to the adjacent output and ``BA`` reader B to adjacent.

::

   y_main[m] = ( sum_k c_AM[k]*x_A[m-k] + sum_k c_BM[k]*x_B[m-k] ) >>> 4
   y_adj[m]  = ( sum_k c_AA[k]*x_A[m-k] + sum_k c_BA[k]*x_B[m-k] ) >>> 4

with k from 0 to TAPS-1. The outputs are in units of a quarter ADC step. The
coefficients are those in effect for the cycle of sample *m* (see
Adaptation).

Regenerated pattern and target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each track has a PRBS31 generator, x^31 + x^28 + 1, with a 31-bit state *s*.
Each step computes ``b = s[30] ^ s[27]`` and ``s = {s[29:0], b}``, and *b* is
the next pattern bit. The pattern of a track starting from seed *S* is the
bits b[0], b[1], ... produced by successive steps from state *S*. Bit *b*
stands for the symbol d = +1 when 1 and d = -1 when 0.

When ``servo_sector_sync`` is high in cycle q_s, both generators restart from
their seeds (SEED_MAIN, SEED_ADJ), and pattern bit *j* belongs to sample
m = 2*q_s + SYNC_OFFSET + j. The pattern is then aligned until the next sector
sync, the end of the run, or a word reset. Only a sector sync while the
scanner is running aligns the pattern.

::

   t_main[m] = sum_k G_MM[k]*d_main[m-k] + G_MA[k]*d_adj[m-k]
   t_adj[m]  = sum_k G_AA[k]*d_adj[m-k]  + G_AM[k]*d_main[m-k]

with k from 0 to 2, and the taps 6-bit signed in units of a quarter ADC step.
A target is defined for sample *m* once bits for m, m-1 and m-2 exist, that is
from m = 2*q_s + SYNC_OFFSET + 2.

Errors
~~~~~~

::

   e_main[m] = y_main[m] - t_main[m]          e_adj[m] = y_adj[m] - t_adj[m]
   e8 = sat_8(e)                              (correlator)
   e4 = sat_4(e >>> ESHIFT)                   (adaptation, -8 to +7)

Measured cycles
~~~~~~~~~~~~~~~

Cycle *q* is measured when all of the following hold: the scanner is running,
a wedge is open, the pattern is aligned and the targets of both samples 2q and
2q+1 are defined, ``servo_read_gate`` is high in cycle *q*, and fewer than 128
windows have been classified in the wedge.

Adaptation
~~~~~~~~~~

Coefficients are kept as 18-bit signed accumulators, ``acc``. The coefficient
in use is ``c = acc[17:10]``. For FIR ``XY`` (reader X, output Y) and tap *k*,
the update from cycle *p* is

::

   g(p)  = e4_Y[2p]*x_X[2p-k] + e4_Y[2p+1]*x_X[2p+1-k]
   D(p)  = (g(p) <<< 10) >>> MU

If adaptation is on (CTRL.ADAPT at run start) and cycle *p* is measured, the
accumulator in effect for cycle p+6 is sat_18(acc - D(p)), applied to the
value in effect for cycle p+5; otherwise it is unchanged. The adaptation delay
(from the cycle that uses a coefficient to the first cycle that uses the value
its error updated) is therefore 6 cycles, against a limit of 8. Each error is
paired with exactly the samples that produced it.

Coefficients are not reset by a run start. They are reset to zero by a word
reset, and can be written while the scanner is stopped.

Windows and correlator
~~~~~~~~~~~~~~~~~~~~~~

A window is 128 consecutive measured cycles (256 samples of each reader). The
first window of a wedge starts at the first measured cycle. A window closes
after its 128th cycle and is then classified. A window in progress is
discarded, unclassified, when a cycle is not measured, at a sector sync, at a
wedge start and when the run stops. The next window starts at the next
measured cycle. Windows are numbered 0 to 127 in the order in which they are
classified within the wedge, so a discarded window takes no number.

Per window, over its 256 sample indices:

::

   S_MM = sum e8_main^2     (unsigned, 23 bits)
   S_AA = sum e8_adj^2      (unsigned, 23 bits)
   S_MA = sum e8_main*e8_adj  (signed, 24 bits)

Classifier
~~~~~~~~~~

Each classified window gets a 2-bit code:

.. list-table::
   :header-rows: 1

   * - Code
     - Meaning
   * - 00
     - clean
   * - 01
     - media defect
   * - 10
     - reader-offset fault
   * - 11
     - not scanned (defect map only)

The rules, in order:

1. If S_MA >= T_CROSS (S_MA compared as a signed number, so a negative sum
   never passes) and either S_MM >= T_MAIN or S_AA >= T_MAIN, the code is 01.
   In release 1.5 revision B the offset run count is left as it is; up to
   revision A it is set to 0.
2. Otherwise, if S_AA >= T_ADJ, the offset run count is incremented (held at
   15), and the code is 10 if the count is then at least N_OFFSET (an N_OFFSET
   of 0 acts as 1), else 00.
3. Otherwise the offset run count is set to 0 and the code is 00.

The offset run count is set to 0 at each wedge start and at each run start,
so window 0 of a wedge starts from 0 in every revision.

A media defect that passes under a head that is off track interrupts an
offset run. Up to revision A it restarts the run, so a sustained
reader-offset fault that defects interrupt is reported late or never. In
revision B the run goes on: with N_OFFSET = 4, offset windows O O, a defect
window, then O O give codes 00 00 01 00 10.

A media defect gives correlated error bursts on both readers, whichever track
carries most of the energy, so rule 1 accepts the energy of either track. Up to
release 1.0 it tested S_MM alone, and a defect whose energy fell mainly on the
adjacent track was coded 10 or 00 and advanced the offset run count toward a
false reader-offset fault.

Events
~~~~~~

Each window coded 01 or 10 posts one event word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - code
   * - 29:21
     - wedge number
   * - 20:14
     - window number
   * - 13:0
     - metric: min(S_MA >> 8, 16383) for 01, min(S_AA >> 8, 16383) for 10

The events pass in order through a FIFO that holds eight events, the one at
the port included. An event that finds the FIFO full is dropped and counted in
EVT_DROP (16 bits, saturating). The output is valid/ready: a word transfers
at each rising edge of ``evt_clk`` at which ``evt_valid`` and ``evt_ready``
are both high. ``evt_valid`` never falls without a transfer, except by a word
reset, and ``evt_data`` does not change while ``evt_valid`` is high without a
transfer. An event reaches the port within 32 cycles of the window's last
sample, or of the transfer of the event before it, whichever is later.

Wedges
------

A wedge opens when ``servo_wedge_start`` is high in a cycle in which the
scanner is running. The cycle of the wedge start is the first cycle of the new
wedge, and the wedge open before it, if any, ends with the cycle before. The
open wedge also ends when the run stops. A wedge start must follow the
previous one by at least 32 cycles.

At the end of a wedge the scanner updates that wedge's statistics record and
writes the rest of its defect map, within 64 word cycles. A defect map is
written one 64-bit part (four map words) at a time during its pass. A wedge that ends with no classified window
still counts as a pass.

Statistics record
~~~~~~~~~~~~~~~~~

Each of the 512 wedges has a 256-bit record, read as eight 32-bit words. At
wedge end the record is read, updated with the pass just ended, and written
back. In the table, *old* is the record's previous value and the pass figures
are over the windows classified in the pass. Sums are saturating unsigned
unless stated.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content after the update
   * - 0
     - 15:0
     - passes: old + 1
   * - 0
     - 31:16
     - windows classified: old + pass count
   * - 1
     - 15:0
     - windows coded 01: old + pass count
   * - 1
     - 31:16
     - windows coded 10: old + pass count
   * - 2
     - 31:0
     - old + sum of S_MM
   * - 3
     - 31:0
     - old + sum of S_AA
   * - 4
     - 31:0
     - old + sum of S_MA, signed, saturating at the 32-bit signed range
   * - 5
     - 31:0
     - max(old, largest S_MM of the pass)
   * - 6
     - 31:0
     - max(old, largest S_AA of the pass)
   * - 7
     - 7:0, 15:8, 23:16
     - this pass alone: windows classified, coded 01, coded 10 (31:24 zero)

Defect map
~~~~~~~~~~

Each wedge has 128 two-bit codes, read as eight 32-bit words. Word *j* holds
windows 16j to 16j+15, window 16j+i in bits 2i+1:2i. A pass writes the whole
map of its wedge: windows that the pass did not classify are written as 11.

SRAM organization
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - SRAM select
     - Address
     - 64-bit word
   * - statistics
     - ``u_sram_stat[0..7]``
     - wedge[8:6]
     - {wedge[5:0], quarter[1:0]}
     - {record word 2*quarter+1, record word 2*quarter}
   * - defect map
     - ``u_sram_dmap[0..7]``
     - wedge[8:6]
     - {wedge[5:0], part[1:0]}
     - {map word 2*part+1, map word 2*part}

Registers
---------

The AHB slave accepts only 32-bit transfers (``ahb_hsize`` = 2) on word
addresses. Any other transfer, and any access outside the map, ends with an
ERROR response and changes nothing. Wait states are inserted with
``ahb_hreadyout`` low. A fabric register access takes one wait state. An
ERROR response is one wait state followed by the two ERROR cycles that
AHB-Lite requires. A write to ID or EVT_DROP ends with OKAY and changes
nothing, also while STATUS.WRESET is 1.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Range
     - Content
   * - 0x0000 to 0x00FF
     - fabric registers
   * - 0x0100 to 0x01FF
     - coefficients: 0x0100 + 4*(16*f + k), f = 0 (AM), 1 (BM), 2 (AA), 3 (BA),
       k = tap
   * - 0x4000 to 0x7FFF
     - statistics: 0x4000 + 32*wedge + 4*word, read only, a write ends with
       ERROR
   * - 0x8000 to 0xBFFF
     - defect map: 0x8000 + 32*wedge + 4*word, read only, a write ends with
       ERROR
   * - others
     - ERROR

Fabric registers
~~~~~~~~~~~~~~~~

Unlisted offsets in 0x0000 to 0x00FF end with ERROR. Unlisted bits read 0 and
ignore writes. "Setting" marks a register whose write ends with ERROR while
CTRL.RUN is 1.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x0D5C_0100 (0x0D5C_0101 in 1.5 revision B)
     - identification; bits 7:0 are the metal revision
   * - 0x04
     - CTRL
     - RW
     - 0
     - 0 RUN, 1 ADAPT, 8 CLEAR (see Clear)
   * - 0x08
     - STATUS
     - RO, bit 3 W1C
     - see text
     - 0 WRESET (word domain in reset), 1 RUNNING (word side running, 0 while
       the word domain is in reset),
       2 CLEARING (as CTRL.CLEAR),
       3 WRESET_SEEN (a word reset happened since last cleared)
   * - 0x0C
     - ADC_CTRL
     - RW
     - 0
     - 0 EN
   * - 0x10
     - ADC_CFG
     - RW
     - 0
     - 7:0 CFG
   * - 0x14
     - EQ_CFG
     - RW, setting
     - 0x0000_0208
     - 3:0 MU, 10:8 ESHIFT
   * - 0x18
     - SYNC_OFFSET
     - RW, setting
     - 0
     - 8:0 offset in samples
   * - 0x1C
     - SEED_MAIN
     - RW, setting
     - 0x0000_0001
     - 30:0
   * - 0x20
     - SEED_ADJ
     - RW, setting
     - 0x4000_0000
     - 30:0
   * - 0x24
     - TGT_MM
     - RW, setting
     - 0
     - 5:0 G_MM[0], 13:8 G_MM[1], 21:16 G_MM[2]
   * - 0x28
     - TGT_MA
     - RW, setting
     - 0
     - G_MA[0..2], same layout
   * - 0x2C
     - TGT_AA
     - RW, setting
     - 0
     - G_AA[0..2], same layout
   * - 0x30
     - TGT_AM
     - RW, setting
     - 0
     - G_AM[0..2], same layout
   * - 0x34
     - T_CROSS
     - RW, setting
     - 0x00FF_FFFF
     - 23:0
   * - 0x38
     - T_MAIN
     - RW, setting
     - 0x00FF_FFFF
     - 23:0
   * - 0x3C
     - T_ADJ
     - RW, setting
     - 0x00FF_FFFF
     - 23:0
   * - 0x40
     - N_OFFSET
     - RW, setting
     - 0x0000_0004
     - 3:0
   * - 0x44
     - EVT_DROP
     - RO, word-clock state
     - 0
     - 15:0 events dropped since the last word reset

Coefficient words read the 18-bit accumulator sign-extended to 32 bits; a
write sets the accumulator to bits 17:0 of the write data. Offsets of taps at
or above TAPS end with ERROR.

Control and word-clock state
----------------------------

Run. Writing CTRL.RUN = 1 starts a run. The word side copies every setting and
CTRL.ADAPT when it sees RUN rise, then sets STATUS.RUNNING. RUNNING reads 1
within 20 word-clock cycles and four ``hclk`` cycles after the write ends,
once no clear runs.
Writing RUN = 0 stops the run: the open wedge ends and is written back, then
RUNNING clears, within 41 word-clock cycles and four ``hclk`` cycles after the
write ends. Measuring starts at the first wedge start after RUNNING is set.

CTRL writes. While RUN is 1, a CTRL write that sets CLEAR or changes ADAPT ends
with ERROR and changes nothing. A write that sets RUN or CLEAR ends with ERROR
while STATUS.WRESET is 1, while STATUS.RUNNING is 1 with RUN at 0 (the run is
still ending), or when it sets both. RUN = 1 while CTRL.CLEAR reads 1 ends
with ERROR. CLEAR = 1 then is accepted, writes ADAPT and leaves
the clear as it is.

Clear. CTRL.CLEAR = 1, accepted only while stopped, writes every statistics
record to zero and every defect-map code to 11, in 256 word-clock cycles. CLEAR
reads 1 until the clear has finished, except for a clear that a word reset
drops (section Resets).

Word-clock state. Coefficients, EVT_DROP and the SRAM windows live in the word
domain. Every access to them is one request to the word side, with
``ahb_hreadyout`` low meanwhile. It takes at most 16 ``hclk`` cycles while the
memories are free, and a record read also waits while the scanner uses its
SRAM group. While STATUS.WRESET is 1 such a read or coefficient write ends
with ERROR at once. A coefficient write ends with ERROR while RUN or RUNNING
is 1.

Record reads. A read of word 0 of a statistics or defect-map record reads the
whole 256-bit record into a holding register in one request, and tags it with
the group and wedge. A read of words 1 to 7 is answered from the holding
register if the tag matches, and otherwise refills it first. The tag is made
invalid when a refill starts and at every word reset, and set only when a
refill completes. A clear also makes the tag invalid, and a record read
waits while a clear is pending or running. EVT_DROP and coefficient reads use
a separate 32-bit register and leave the holding register and its tag alone.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - scanner and AHB on one SRAM group
     - the scanner is served first, the AHB access waits
   * - record read (refill) and the wedge-end update of that record
     - the refill reads all four quarters in consecutive cycles under one
       grant, so it returns the record wholly before or wholly after the
       update
   * - two AHB accesses
     - served in AHB order, one request at a time
   * - coefficient read while adapting
     - returns the accumulator of one cycle during the access
   * - coefficient write
     - only while stopped; it ends with ERROR otherwise
   * - clear and run
     - exclusive: each ends with ERROR while the other is pending or active;
       a run waits for a clear that a word reset dropped (section Resets)
   * - AHB read of a record while a clear runs
     - waits until the clear has finished, then reads the cleared record
   * - event and event (same cycle)
     - cannot occur; at most one window closes per cycle

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Seen from the other domain
   * - ``hresetn`` alone
     - every fabric register to its reset value, so ADC_CTRL.EN clears, the
       macro stops and the word domain enters reset too
     - the event stream goes idle; SRAM contents are kept
   * - ``wresetn`` alone
     - scanner, FIFO, coefficients, EVT_DROP, shadow settings; SRAM contents
       are kept
     - STATUS.WRESET reads 1, STATUS.WRESET_SEEN sets, CTRL.RUN and CTRL.CLEAR
       clear, the holding register's tag is made invalid; an access in flight
       ends with ERROR and changes nothing
   * - macro disabled (ADC_CTRL.EN = 0)
     - as ``wresetn``
     - as ``wresetn``

The word domain is in reset while ``wresetn`` is low or the macro is disabled
(in test mode, while ``wresetn`` is low). Reset is entered at once and left
three word-clock edges after both causes are gone. ``evt_valid`` and the SRAM
chip enables fall at once when reset is entered, even while the word clock is
stopped. An access that ends more than four ``hclk`` cycles after a word reset was
asserted ends with ERROR. One that ends sooner can still end with OKAY, since
the fabric sees the reset through a synchronizer; a coefficient write so
acknowledged is then cleared by the reset like every other word-domain state.
A wedge update cut by a word reset can leave that wedge's record or map
partly updated. The defect map of the wedge open at the reset keeps the parts
that its pass had already written, while its record is unchanged. A clear cut
by a word reset can leave the SRAMs partly cleared. Every other record and map
is unchanged.

The fabric domain is in reset while ``hresetn`` is low and for three ``hclk``
edges after it rises. ``ahb_hreadyout`` is low during that time, and the
interconnect must hold ``ahb_hready`` low with it, so that no transfer is
accepted while the logic behind the port is in reset. The first transfer can
start in the cycle after ``ahb_hreadyout`` rises.

After a word reset the word side takes a run, a clear or an access request
only after it has seen that request low since the reset ended. The fabric side
raises no new request until the previous acknowledge has fallen.

Every word reset is reported to the fabric by a handshake: a word-side flag,
set by the reset, stays high until the fabric has seen it, and the word side
takes no request until then. STATUS.WRESET therefore stays 1 for the handshake
and seven more ``hclk`` cycles, until 24 to 56 ns after the word domain leaves
reset. Resets that overlap in that time are reported once.

A RUN or CLEAR written after a word reset is asserted but before the fabric
has seen it (within four ``hclk`` cycles, so mostly just after a short reset)
ends with OKAY, is then cleared by that reset and dropped, and
STATUS.WRESET_SEEN is set. STATUS.RUNNING can read 1 for a few cycles while
such a run is dropped. A clear that the word side took before the request was
dropped runs to the end with CTRL.CLEAR and STATUS.CLEARING at 0. A record
read or a run waits for it, and a CLEAR written meanwhile ends with it.

After RUN is written to 0, STATUS.RUNNING stays 1 for at least eight word
cycles and until the open wedge, and any wedge that ended just before the
stop, have been written back.

Macro enable and configuration
------------------------------

ADC_CTRL.EN and ADC_CFG can be written at any time. The macro's ``en`` and
``cfg`` pins are driven by fabric-clock flip-flops that ``hresetn`` does not
clear, and are sequenced so that ``cfg`` is zero whenever ``en`` is low:

* When EN rises, ``en`` rises one ``hclk`` cycle later and ``cfg`` takes ADC_CFG
  one cycle after that.
* When EN falls (by a write or by ``hresetn``), ``cfg`` returns to zero one
  ``hclk`` cycle later, and ``en`` falls one cycle after that.
* While ``en`` is high, ``cfg`` follows ADC_CFG one cycle after each write.
* In test mode ``en`` and ``cfg`` are held at zero.

At power-up the pins are undefined until ``hclk`` has run for two cycles.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Reason
   * - 1.0
     - First release. Rule 1 of the classifier: S_MA >= T_CROSS and S_MM >= T_MAIN.
     -
   * - 1.1
     - Rule 1 of the classifier: S_MA >= T_CROSS and either S_MM >= T_MAIN or
       S_AA >= T_MAIN.
     - A media defect whose energy fell mainly on the adjacent track was coded
       10 or 00, and it advanced the offset run count toward a false
       reader-offset fault.
   * - 1.2
     - None at the ports. A smaller outline and new pin positions (integration
       notes).
     - A smaller slot in the SoC.
   * - 1.3
     - None at the ports: every port, register, response and event is that of
       1.1, cycle for cycle. Register clock gates replace hold multiplexers
       inside the block.
     - The power budget of the scanner's slot fell below what 1.2 draws.
   * - 1.4
     - The word period is 909 ps (1.1 GHz; the ADC at 2.2 GS/s per reader).
       Nothing else at the ports: every port, register, response and event
       is that of 1.3, cycle for cycle, and the adaptation delay (6) and
       every latency in cycles are unchanged.
     - A faster drive runs its ADC at 2.2 GS/s per reader.
   * - 1.5 A
     - None at the ports: every port, register, response and event is that
       of 1.4, cycle for cycle. Bits 7:0 of ID are the metal revision, 0x00,
       each bit driven by a tie cell of its own, and the layout holds a pool
       of spare cells.
     - A base that can be fixed in metal alone.
   * - 1.5 B
     - Rule 1 of the classifier leaves the offset run count as it is. ID
       reads 0x0D5C_0101. Revision A's cells and masks but V1, M2, V2 and M3.
     - A sustained reader-offset fault that media defects interrupted was
       reported late or never.
