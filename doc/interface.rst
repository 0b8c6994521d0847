Interface
=========

This chapter gives what is seen at the chip's pins and registers. Formats of the T-packets
and of both links, and the register map, are in the specification; they are not repeated
here.

Pins
----

All signal pads are 3.3 V I/O cells. Inputs use ``sg13g2_IOPadIn``, outputs
``sg13g2_IOPadOut16mA``, and the I2C and GPIO pins ``sg13g2_IOPadInOut16mA``.

.. list-table::
   :header-rows: 1

   * - pin
     - side
     - direction
     - clock
     - function
   * - ``cam_data[15:0]``
     - west
     - in
     - ``cam_pclk``
     - pixel data; in test mode bits 7:0 are the scan inputs
   * - ``cam_hsync``, ``cam_vsync``, ``cam_de``
     - west
     - in
     - ``cam_pclk``
     - line sync, frame sync, data enable
   * - ``cam_pclk``
     - west
     - in
     - 
     - pixel clock, up to 96 MHz
   * - ``link_txd[19:0]``
     - east
     - out
     - ``link_txclk``
     - downstream link symbols; in test mode bits 7:0 are the scan outputs
   * - ``link_txclk``
     - east
     - out
     - 
     - forwarded 100 MHz link clock
   * - ``up_rxd[3:0]``
     - south
     - in
     - ``up_clk``
     - upstream link nibbles
   * - ``up_clk``
     - south
     - out
     - 
     - 50 MHz upstream clock to the line PHY, held low during reset and started in the phase
       that the specification gives
   * - ``i2s_bclk``, ``i2s_ws``, ``i2s_sd``
     - south
     - in
     - asynchronous
     - I2S bit clock, word select, data
   * - ``i2c_scl``, ``i2c_sda``
     - south
     - open drain
     - asynchronous
     - I2C bus (external pull-ups)
   * - ``gpio[3:0]``
     - south
     - in/out
     - asynchronous
     - general-purpose pins; ``gpio[3]`` pass and ``gpio[2]`` fail during BIST
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - north
     - in
     - asynchronous
     - SPI slave, mode 0
   * - ``spi_miso``
     - north
     - out
     - ``spi_sck``
     - SPI read data
   * - ``core_clk``
     - north
     - in
     - 
     - 115 MHz core clock; 25 MHz scan clock in test mode
   * - ``link_clk``
     - north
     - in
     - 
     - 100 MHz link clock from the PHY
   * - ``rst_n``
     - north
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``, ``scan_en``
     - north
     - in
     - static
     - test mode select, scan shift enable
   * - ``rmii_ref_clk``
     - north
     - out
     - 
     - 50 MHz RMII REF_CLK, held low during reset and started in the phase that the
       specification gives
   * - ``rmii_txd[1:0]``, ``rmii_tx_en``
     - north
     - out
     - ``rmii_ref_clk``
     - RMII transmit
   * - ``rmii_rxd[1:0]``, ``rmii_crs_dv``, ``rmii_rx_er``
     - north
     - in
     - ``rmii_ref_clk``
     - RMII receive

Pin timing
----------

.. list-table::
   :header-rows: 1

   * - interface
     - reference
     - budget outside the chip
   * - camera inputs
     - ``cam_pclk`` rising
     - input delay 0 to 4.7 ns
   * - ``link_txd``
     - ``link_txclk`` rising
     - output delay 0 to 4.0 ns
   * - ``up_rxd``
     - ``up_clk`` rising
     - input delay 0 to 10 ns
   * - RMII receive
     - ``rmii_ref_clk`` rising
     - input delay 0 to 10 ns
   * - RMII transmit
     - ``rmii_ref_clk`` rising
     - output delay 0 to 8 ns
   * - ``spi_miso``
     - ``spi_sck`` falling
     - ``spi_miso`` changes after the edge. At the pins it is valid at most 40 ns after the
       edge and holds its previous value for at least 17 ns after it, which leaves a master at
       10 MHz (50 ns half period) 10 ns for its setup time and the board's delays

While CONTROL.link_reset is set, ``link_txd`` is held at idle (zero). It goes to idle
when the reset asserts, which is not aligned to ``link_txclk``, so the symbol in flight at
that moment can be cut short. ``link_txclk``, ``rmii_ref_clk`` and ``up_clk`` keep running.

SPI, I2S, I2C, GPIO and ``rst_n`` are synchronized with two flops on the core clock. An I2S
or SPI level must be stable for at least three core cycles (26 ns) to be seen.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register, queue or pin.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - SPI write to GPIO and an upstream GPIO command in the same core cycle
     - the SPI write wins; the command's value is lost
   * - a latency sample in the cycle in which a LATENCY read takes its value
     - the read returns the old worst value and the sample is kept for the next read
   * - a LATENCY read abandoned after its command byte
     - the register is cleared as by a complete read
   * - a write to a read-only register or an unlisted address
     - ignored; the old value of the addressed register is shifted out on ``spi_miso``
   * - SPI write to a budget register during traffic
     - the new budget applies from the next scheduling choice; a packet in progress is not
       affected
   * - SPI write that clears an ingress enable during a packet
     - the packetizer finishes or drops the packet at the next packet boundary and accepts
       nothing after it
   * - CONTROL soft reset during a packet
     - as the specification's reset table gives; the port in front of the reset logic
       accepts nothing until both sides of its FIFO are out of reset
   * - BIST start during traffic
     - ingress closes at packet boundaries, the packet on the scheduler finishes, the
       datapath is reset (queued packets are lost), then the march runs; the datapath is
       reset again when the march ends. Upstream packets that arrive while the test runs are
       discarded without a count, and none reaches RMII, I2C or GPIO
   * - BIST enable cleared during the march
     - BIST_EN falls under the macro's rule, the datapath is reset, and BIST returns to idle
       without done, pass or fail; the ingress ports reopen on the core clock edge that the
       specification's memory test section gives for the step the write meets
   * - a control descriptor while a video or Ethernet packet is being read
     - the packet is cut after the reads already issued (at most two words); if no read of
       the fragment has been issued yet or its last read has been issued, it is not cut and
       control follows its CRC
   * - a control descriptor while an audio packet is being read
     - the audio packet completes, then control follows (at most 10 cycles in all)
   * - an event within 16 core cycles after a control packet's snapshot
     - it is carried by the next control packet, whose snapshot is taken 16 cycles after
       that one (later while the control queue admits nothing). Changed bits are ORed and
       the state is the latest
   * - two upstream packets of one Ethernet frame out of sequence
     - the whole frame is discarded and counted once in UP_STATUS bits 31:24
   * - an SPI write while ``spi_cs_n`` rises before the 40th edge
     - the transfer is abandoned and nothing is written
