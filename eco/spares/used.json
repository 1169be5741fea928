{
  "changes": [
    {
      "name": "R4-5",
      "release": "1.4",
      "level": "ciu_directory",
      "spares": [
        "spare_vc1_aoi22_0",
        "spare_vc1_sdff_1",
        "spare_vc2_nand2_2"
      ],
      "ties": [],
      "script": "eco/spares/r4_5_fix.tcl"
    },
    {
      "name": "R8-3",
      "release": "1.4",
      "level": "ciu_directory",
      "spares": [],
      "ties": [
        {
          "net": "spare_vc2_lo",
          "pin": "remap5182/B"
        }
      ],
      "script": "eco/spares/r4_5_fix.tcl"
    }
  ]
}
