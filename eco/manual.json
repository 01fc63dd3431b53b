{
  "reason": "The layout has no single net for place_addr's c4_pending, which the 1.3 owner check adds to resp_accept_valid, so the patch search would copy the whole cone. flow/eco_pending_net.py finds the two layout nets whose OR is c4_pending on patterns that make the region compares match, and the build checks that they still carry it. The search left the data input of out_stag[3] as it was, where fresh patterns show the region term still in it: the pin moves, as those of the other seven bits did, to the inverted state[0], which is 1 whenever the register loads. The ECO layout is screened on fresh patterns and proved against the 1.3 RTL.",
  "fixes": [
    {
      "load": [
        "u_place_addr.resp_accept_valid$_DFF_P_",
        "D"
      ],
      "op": "AND2",
      "helper": {
        "op": "NOR2",
        "inputs": [
          "_050245_",
          "_060052_"
        ]
      }
    },
    {
      "load": [
        "_132492_",
        "A3"
      ],
      "net": "_024882_"
    }
  ]
}
