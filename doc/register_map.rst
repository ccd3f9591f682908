Kielder-MRA TAP and BIST register map
=====================================

Kielder-MRA contains an IEEE 1149.1 test access port, clocked by ``tap_tck``, and a March C- memory BIST engine,
clocked by ``core_clk``. The TAP raises the request that starts the engine and reads back the result of every SRAM
macro. The TAP's registers are not on the scan chains. Every register shifts least significant bit first, so bit 0
is the first bit to appear on ``tap_tdo``. The tables below are the ones that ``make register-map`` compares with the
RTL, and their behaviour is specified in the Test access and memory BIST section of the interface specification.

Instruction register
--------------------

.. list-table:: Instruction register
   :header-rows: 1

   * - Item
     - Value
   * - Length
     - 4
   * - Capture-IR value
     - ``0001``
   * - Instruction after Test-Logic-Reset
     - IDCODE

The instruction is loaded on the falling edge of ``tap_tck`` in Update-IR. ``tap_trst_n`` and Test-Logic-Reset select
IDCODE.

.. list-table:: Instructions
   :header-rows: 1

   * - Instruction
     - Opcode
     - Data register
     - Length
     - Capture-DR
     - Update-DR
   * - IDCODE
     - ``0001``
     - IDCODE
     - 32
     - ``0x14B4D001``
     - none
   * - BIST_CONTROL
     - ``0100``
     - BIST_CONTROL
     - 1
     - the present request level
     - the request takes bit 0
   * - BIST_STATUS
     - ``0101``
     - BIST_STATUS
     - 127
     - the result while the request and the synchronized done are both high, otherwise zeros
     - none
   * - BYPASS
     - ``0000``, ``0010``, ``0011``, ``0110`` to ``1111``
     - BYPASS
     - 1
     - ``0``
     - none

IDCODE
------

.. list-table:: IDCODE
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - Version
     - ``0x1``
   * - 27:12
     - Part number
     - ``0x4B4D``
   * - 11:1
     - Manufacturer identity
     - ``0x000``
   * - 0
     - Fixed
     - ``1``

The manufacturer identity is not a JEDEC code, and every instance of the block returns the same IDCODE, so a chain of
instances is told apart by its position alone.

BIST control and status
-----------------------

.. list-table:: BIST_CONTROL
   :header-rows: 1

   * - Bit
     - Field
     - Description
   * - 0
     - REQUEST
     - 1 starts a run and holds the result, 0 ends the run and releases the macros

The request is set in Update-DR on the falling edge of ``tap_tck`` and cleared by ``tap_trst_n`` and by
Test-Logic-Reset. It reaches the engine through a two-stage synchronizer on ``core_clk``, and the engine's done level
comes back through a two-stage synchronizer on ``tap_tck``.

BIST_STATUS is capture-only. Bits shifted in are discarded, and Update-DR has no effect. In the table, *m* is the
macro index from 0 to 13.

.. list-table:: BIST_STATUS
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 0
     - DONE
     - the run has finished and the result is stable
   * - 1 + 9m
     - FAIL
     - a read of macro *m* returned wrong data; the macro passed when DONE is 1 and FAIL is 0
   * - 9 + 9m : 2 + 9m
     - FAIL_ADDRESS
     - address of the first failing read of macro *m*, 0 when FAIL is 0

.. list-table:: Macros
   :header-rows: 1

   * - m
     - Memory
     - Macro
     - Instance
     - Addresses
     - FAIL
     - FAIL_ADDRESS
   * - 0
     - Region table
     - ``fakeram_256x128``
     - ``lookup_pipeline.u_region_table.u_region_memory.macro``
     - 0 to 255
     - 1
     - 9:2
   * - 1
     - Request store bank 0
     - ``fakeram_256x128``
     - ``lookup_pipeline.u_request_store.g_bank[0].u_store_memory.macro``
     - 0 to 255
     - 10
     - 18:11
   * - 2
     - Request store bank 1
     - ``fakeram_256x128``
     - ``lookup_pipeline.u_request_store.g_bank[1].u_store_memory.macro``
     - 0 to 255
     - 19
     - 27:20
   * - 3
     - Request store bank 2
     - ``fakeram_256x128``
     - ``lookup_pipeline.u_request_store.g_bank[2].u_store_memory.macro``
     - 0 to 255
     - 28
     - 36:29
   * - 4
     - Request store bank 3
     - ``fakeram_256x128``
     - ``lookup_pipeline.u_request_store.g_bank[3].u_store_memory.macro``
     - 0 to 255
     - 37
     - 45:38
   * - 5
     - Request window 0
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[0].u_window_memory.macro``
     - 0 to 63
     - 46
     - 54:47
   * - 6
     - Request window 1
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[1].u_window_memory.macro``
     - 0 to 63
     - 55
     - 63:56
   * - 7
     - Request window 2
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[2].u_window_memory.macro``
     - 0 to 63
     - 64
     - 72:65
   * - 8
     - Request window 3
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[3].u_window_memory.macro``
     - 0 to 63
     - 73
     - 81:74
   * - 9
     - Request window 4
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[4].u_window_memory.macro``
     - 0 to 63
     - 82
     - 90:83
   * - 10
     - Request window 5
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[5].u_window_memory.macro``
     - 0 to 63
     - 91
     - 99:92
   * - 11
     - Request window 6
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[6].u_window_memory.macro``
     - 0 to 63
     - 100
     - 108:101
   * - 12
     - Request window 7
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_request_window.g_macro[7].u_window_memory.macro``
     - 0 to 63
     - 109
     - 117:110
   * - 13
     - Sequence state
     - ``fakeregfile_64x64``
     - ``lookup_pipeline.u_seq_tracker.u_sequence_memory.macro``
     - 0 to 63
     - 118
     - 126:119

The 64-word macros see only the engine's addresses 0 to 63, so bits 7 and 6 of their FAIL_ADDRESS are always 0. The
instance names are those of the final netlist.

Memory test
-----------

.. list-table:: March C- elements
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

.. list-table:: BIST engine
   :header-rows: 1

   * - Item
     - Value
   * - Addresses
     - 0 to 255
   * - Drain of the lookup pipeline
     - 16 core cycles
   * - Request to done
     - 2,580 core cycles

Request to done counts two synchronizer stages and one cycle for the start decision, the drain, one operation a cycle
on all 14 macros at once, and one cycle for the last compare.

Configuration registers
-----------------------

The core's own registers are reached in band, by configuration descriptors (type ``0xC0``) in the descriptor stream,
not through the TAP.

.. list-table:: Configuration registers
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0
     - ID
     - read only
     - ``0x4B4D5241``
     - block identifier
   * - 1
     - CAPABILITY
     - read only
     - ``0x00104010``
     - see below
   * - 2
     - CONTROL
     - read and write
     - ``0x00000000``
     - bit 0 ENABLE

.. list-table:: CAPABILITY
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:24
     - zero
     - 0
   * - 23:16
     - address table entries
     - 16
   * - 15:8
     - QP table entries
     - 64
   * - 7:0
     - slots per row
     - 16

.. list-table:: Configuration operations
   :header-rows: 1

   * - Code
     - Operation
   * - ``0x01``
     - register write
   * - ``0x02``
     - register read
   * - ``0x10``
     - address write
   * - ``0x11``
     - address read
   * - ``0x20``
     - QP write
   * - ``0x21``
     - QP read
   * - ``0x30``
     - region registration
   * - ``0x31``
     - region read

Writes to a read-only or unknown index are ignored, and reads of an unknown index return zero.

Differences from the requirements
---------------------------------

The RTL and the interface specification agree on every code, length and bit position above. Two points differ from
the project's requirements, and the tables follow the RTL in both.

.. list-table:: Differences
   :header-rows: 1

   * - Item
     - Requirements
     - RTL and interface specification
   * - per-macro result
     - pass and fail for each macro
     - one FAIL bit for each macro, and a pass is read as DONE 1 with FAIL 0
   * - IEEE 1149.1
     - a TAP to IEEE 1149.1
     - the standard's controller, BYPASS and IDCODE, but no boundary-scan register and no EXTEST, SAMPLE or PRELOAD,
       and opcode ``0000`` selects BYPASS
