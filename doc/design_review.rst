Cleobury-RLA design review
==========================

The plan of Cleobury-RLA was reviewed before design work began, and its
revision was reviewed again. Each row below is a fault that a review showed
with a concrete case, together with the fix that the Cleobury-RLA interface
specification and design plan now carry. The last column names the testbench
run that covers the row, or says pending where no test exists yet.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 33 14

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The 32-bit unwrapped phase wraps every 65,536 turns, about once in 480
       ramps at 0.125 turn per sample. A ramp that crosses the wrap carries a
       step of 2^32, so its residual and its square overflow and its log entry,
       sums and spectrum are wrong. A run of 24 ramps never meets a wrap.
     - serious
     - Ramp phase is stored and fitted relative to sample 0 of the ramp,
       modulo 2^32.
     - test=wrap
   * - 2
     - Configuration that waits for the next ramp start never applies while
       the start threshold lies above the highest frequency of the signal. A
       threshold below its lowest frequency never lets the detector re-arm.
     - serious
     - Register writes apply whenever the detector is not in a ramp.
     - test=detect
   * - 3
     - N is shortened from 1,024 to 64 in a gap. The residual pass of the last
       long ramp holds one bank pair for 1,024 cycles, the next short ramp
       holds the other, and the short ramps after it find no free pair.
     - serious
     - A new N takes effect only once both bank pairs are free. The detector
       stays disarmed until then and counts the crossings as passed ramps.
     - test=length
   * - 4
     - A new N or nominal slope that takes effect at the start of a ramp
       changes the segment length, boundaries and rate error of the ramp
       before it, whose residual pass is still running.
     - serious
     - Each bank pair latches its own N, segment length, nominal slope and
       solve coefficients at its ramp start.
     - test=length
   * - 5
     - The solve-matrix generator needs many cycles of sequential division.
       An N written just before a ramp start leaves that ramp solved with old
       or half-written coefficients.
     - serious
     - The generator fills a shadow coefficient set, and N takes effect at the
       first ramp start after the set is complete.
     - test=length
   * - 6
     - A host reset after 100 of 256 twiddle words leaves the core decoder
       expecting 156 more, so the next configuration packet lands in the
       twiddle table. A core reset in a read-out leaves the host side with a
       result packet that never ends.
     - serious
     - The domain not in reset closes its open packet. The decoder drops a
       partial packet and marks a cut twiddle load invalid, and the host side
       ends a result packet with the abort word and tlast. Lost result
       entries are counted in the status packet.
     - test=reset
   * - 7
     - The residual sums and the spectrum accumulator are random at power-up
       and stale after a core reset in the middle of a window, so the first
       read-outs disagree with the model.
     - serious
     - Both are written with zeros after core_rst_n is released. Ramps in that
       time are not averaged, and no ramp is selected until the clear is done
       and a full twiddle table has been loaded.
     - test=reset
   * - 8
     - A host that pauses in the middle of a twiddle load lets the engine look
       idle and select a ramp, which is then transformed with a half-old
       table.
     - moderate
     - The table is invalid, and no ramp is selected, from the load header
       until the last entry is written.
     - test=spectrum
   * - 9
     - A window of 512 ramps of 16-bit residuals needs 25 + 40 = 65 bits in the
       64-bit sum word.
     - moderate
     - The window is 1 to 256 ramps and the residual is saturated to 16 bits.
       A larger window value is a configuration error.
     - test=window
   * - 10
     - The mirrored halves of the middle macro strip abut, so their Metal2
       obstructions sit 0.05 um apart against a 0.21 um spacing rule.
     - moderate
     - The halves stand at least 2 um apart.
     - run R4: sign-off DRC of the GDS, with the halves 2 um apart, finds no
       violation (runs/r4_r5_signoff.rst)
   * - 11
     - Two macro groups of 1,617.76 um in a span of 1,650 um leave a vertical
       channel of 32 um, less with halos, for all the traffic between the two
       logic bands.
     - moderate
     - The west column narrows to about 280 um and the channel widens to
       about 90 um.
     - run R4: the channel is 95.5 um and global routing ends with no
       overflow on any layer (runs/r4_r5_signoff.rst)
   * - 12
     - A minimum reset of 16 host cycles (160 ns) is shorter than the front
       end and its synchronizer (161 to 178 ns).
     - moderate
     - Every control and valid flop clears asynchronously, and the minimum is
       24 host cycles (240 ns).
     - test=reset
   * - 13
     - The throughput figure was given as 943 for any run of at least 24
       ramps, but it is 942 from 31 ramps and 941 from 68.
     - moderate
     - The formula is stated, and the testbench runs exactly 24 ramps.
     - test=workload
   * - 14
     - DCCURRENTDENSITY on the cut layers can be read per cut or per um2 of
       cut area, a factor of 28 apart on Via1 to Via4.
     - moderate
     - The stricter reading, per um2 of cut area, is used and stated.
     - the project's electromigration check states the per-um2 reading and
       applies it on runs R4 and R5 (runs/r4_r5_signoff.rst); the rail via
       stacks fail it
   * - 15
     - A registered m_axis_tready reacts to a stall one cycle late, so the
       output either repeats a word that was taken or moves on from one that
       was not. No correct AXI4-Stream output can be built that way.
     - serious
     - m_axis_tready loads the output registers directly through data muxes.
     - test=detect (tready toggled every cycle), test=length (random tready)
   * - 16
     - Halving at every transform stage scales the residual down by 2^10, and
       the phase noise under test is buried in rounding noise.
     - serious
     - Block floating point. A stage is halved only when some component at its
       input lies outside -8192 to 8191, the count h of halved stages goes
       with the transform, and its power is shifted left by 2h.
     - test=workload
   * - 17
     - After a reset of the core domain alone, the rest of a configuration
       packet that was being received is decoded as a new packet.
     - serious
     - The host side tracks packet boundaries and discards a cut packet
       through its tlast.
     - test=reset
   * - 18
     - An armed detector starts a false ramp after the start threshold is
       changed or after a gap in the samples, where the frequency is already
       above the threshold or is taken across the gap.
     - serious
     - The detector disarms on reset, on a write to START_THRESHOLD and on
       every cycle without a valid sample, and uses only frequencies of
       consecutive valid samples.
     - test=detect
   * - 19
     - A spectrum read-out that is still sending when the next transform's
       power is accumulated mixes new power into bins that are not yet sent or
       cleared.
     - moderate
     - The transform may run during a read-out, but its power waits until the
       read-out has sent and cleared its last bin, and the engine stays busy
       meanwhile.
     - test=spectrum
   * - 20
     - A twiddle load that arrives between the selection of a ramp and its
       transform changes the table under the transform.
     - moderate
     - The load waits from selection until the power of the transform is
       accumulated, and a selection wins over a load header in the same
       cycle.
     - test=spectrum
